// ===========================================================================
// top_channel.sv  PHY channel with delay, corruption and cuts
// ===========================================================================

`timescale 1ns / 1ps

module top_channel #(
  parameter int FROM = 0
) (
  input  logic         clk_link,
  input  longint       cycle,
  input  logic         scramble,
  input  logic         checking,
  input  logic         rst_link_n,
  input  logic         reset_window,
  input  int           delay,

  input  int           fault_request,
  input  int           fault_kind,
  input  logic [1:0]   fault_type,
  input  int           fault_skip,
  input  int           fault_beat,
  input  int           fault_seq,
  input  logic         spoil_inits,

  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sof,

  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_sof,
  output logic         rx_touched,

  output int           errors,
  output int           faults_done,
  output int           hit_seq,
  output longint       data_beats
);

  import bench_pkg::*;

  localparam int DEPTH = 64;

  // Fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_FLIP = 1;
  localparam int FAULT_CUT  = 2;

  // Fault armed from a request
  int           accepted     = 0;
  int           armed_kind   = FAULT_NONE;
  logic [1:0]   armed_type   = '0;
  int           armed_skip   = 0;
  int           armed_beat   = 0;
  int           armed_seq    = -1;

  // Delay line
  logic [255:0] line_data    [DEPTH];
  logic         line_valid   [DEPTH];
  logic         line_sof     [DEPTH];
  logic         line_touched [DEPTH];
  longint       written      = 0;

  // Transmit framing
  bit           in_flit      = 0;
  int           beat_index   = 0;
  logic [1:0]   flit_type    = '0;
  logic [255:0] first_half   = '0;
  bit           hit          = 0;
  bit           cutting      = 0;
  bit           spoiling     = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      line_data[i]    = '0;
      line_valid[i]   = 1'b0;
      line_sof[i]     = 1'b0;
      line_touched[i] = 1'b0;
    end
    rx_data     = '0;
    rx_valid    = 1'b0;
    rx_sof      = 1'b0;
    rx_touched  = 1'b0;
    errors      = 0;
    faults_done = 0;
    hit_seq     = 0;
    data_beats  = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d channel from port %0d: %s", cycle, FROM, text);
    end
  endtask

  // ------------------------------------------------------------------------
  // Chunk checks
  // ------------------------------------------------------------------------

  function automatic bit payload_zero(input logic [511:0] chunk, input int index);
    for (int byte_index = 0; byte_index < 60; byte_index++) begin
      if (!(index == 0 && byte_index < 8) && chunk[8*byte_index +: 8] != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chunk(input logic [511:0] chunk, input int index);
    if (!chunk_good(chunk)) begin
      fail($sformatf("chunk %0d of a type %0d flit sent with bad CRCs", index, flit_type));
    end

    if (index == 0 && flit_type == 2'd3) begin
      fail("flit of the unused type sent");
    end

    if (index == 0 && flit_type == TYPE_CREDIT && (chunk[4:2] != '0 || chunk[15:8] != '0)) begin
      fail($sformatf("credit-only flit with vc, shared or seq set: header %h", chunk[63:0]));
    end

    if (index == 0 && flit_type == TYPE_INIT && !init_format_ok(chunk[63:0])) begin
      fail($sformatf("init flit with reserved bits set: header %h", chunk[63:0]));
    end

    if (flit_type != TYPE_DATA && !payload_zero(chunk, index)) begin
      fail($sformatf("type %0d flit with payload in chunk %0d", flit_type, index));
    end
  endtask

  // ------------------------------------------------------------------------
  // Transmit side
  // ------------------------------------------------------------------------

  always @(posedge clk_link) begin : take
    logic [255:0] beat;
    logic         valid;
    logic         touched;
    int           slot;
    int           flip_bit;

    beat    = tx_data;
    valid   = tx_valid;
    touched = 1'b0;

    // New fault, taken at the next flit start
    if (fault_request != accepted) begin
      accepted   = fault_request;
      armed_kind = fault_kind;
      armed_type = fault_type;
      armed_skip = fault_skip;
      armed_beat = fault_beat;
      armed_seq  = fault_seq;
    end

    // Framing
    if (!checking || !rst_link_n) begin
      in_flit  = 0;
      cutting  = 0;
      spoiling = 0;
    end else if (tx_valid && tx_sof) begin
      in_flit    = 1;
      beat_index = 0;
      flit_type  = tx_data[1:0];
      hit        = 0;
      cutting    = 0;
      spoiling   = spoil_inits && flit_type == TYPE_INIT;
      if (armed_kind != FAULT_NONE && flit_type == armed_type) begin
        if (armed_seq >= 0) begin
          hit = flit_type == TYPE_DATA && tx_data[15:8] == 8'(armed_seq);
        end else if (armed_skip == 0) begin
          hit = 1;
        end else begin
          armed_skip--;
        end
        if (hit) begin
          hit_seq = int'(tx_data[15:8]);
        end
      end
    end else if (tx_valid) begin
      if (!in_flit) begin
        fail("beat without a flit start");
      end else begin
        beat_index++;
      end
    end else if (in_flit) begin
      if (!reset_window) begin
        fail($sformatf("gap after beat %0d of a flit", beat_index));
      end
      in_flit = 0;
      cutting = 0;
    end

    // Content
    if (checking && tx_valid && in_flit) begin
      if (flit_type == TYPE_DATA) begin
        data_beats++;
      end
      if (beat_index[0] == 1'b0) begin
        first_half = tx_data;
      end else begin
        check_chunk({tx_data, first_half}, beat_index / 2);
      end
    end

    // Fault
    if (hit && in_flit && tx_valid && beat_index == armed_beat) begin
      if (armed_kind == FAULT_FLIP) begin
        flip_bit       = $urandom_range(255);
        beat[flip_bit] = ~beat[flip_bit];
        touched        = 1'b1;
      end else if (armed_kind == FAULT_CUT) begin
        cutting = 1;
      end
      armed_kind = FAULT_NONE;
      hit        = 0;
      faults_done++;
    end

    // Init flits spoiled in chunk 0, past the header
    if (spoiling && in_flit && tx_valid && beat_index == 1) begin
      flip_bit       = $urandom_range(255);
      beat[flip_bit] = ~beat[flip_bit];
      touched        = 1'b1;
    end

    if (cutting && in_flit && tx_valid) begin
      valid   = 1'b0;
      touched = 1'b1;
    end

    if (in_flit && beat_index == 7) begin
      in_flit = 0;
      cutting = 0;
    end

    if (scramble) begin
      beat    = {8{$urandom}};
      valid   = 1'($urandom);
      touched = 1'b1;
    end

    slot = int'(written % DEPTH);
    line_data[slot]    = beat;
    line_valid[slot]   = valid;
    line_sof[slot]     = scramble ? 1'($urandom) : (tx_sof && valid);
    line_touched[slot] = touched;
    written++;
  end

  // ------------------------------------------------------------------------
  // Receive side
  // ------------------------------------------------------------------------

  always @(negedge clk_link) begin : give
    int slot;

    if (written >= longint'(delay)) begin
      slot       = int'((written - longint'(delay)) % DEPTH);
      rx_data    = line_data[slot];
      rx_valid   = line_valid[slot];
      rx_sof     = line_sof[slot];
      rx_touched = line_touched[slot];
    end else begin
      rx_valid   = 1'b0;
      rx_sof     = 1'b0;
      rx_touched = 1'b0;
    end
  end

endmodule
