// ===========================================================================
// top_fabric_source.sv  Fabric transmit model for one port
// ===========================================================================

`timescale 1ns / 1ps

module top_fabric_source #(
  parameter int PORT = 0
) (
  input  logic          clk_link,
  input  longint        cycle,
  input  logic          scramble,
  input  logic          checking,
  input  logic          partition_reset,

  input  logic          enable,
  input  logic [3:0]    vc_mask,
  input  int            limit,
  input  logic          reserved_noise,
  input  int            malformed_request,
  input  int            malformed_length,

  output logic [511:0]  fab_tx_data,
  output logic          fab_tx_valid,
  input  logic [3:0]    fab_tx_ready,
  output logic [1:0]    fab_tx_vc,
  output logic          fab_tx_last,

  output logic          commit,
  output logic [1:0]    commit_vc,
  output logic [2047:0] commit_flit,

  output int            errors,
  output int            committed,
  output int            discarded
);

  // Flit that ends early, asked for by the testbench
  int            malformed_served = 0;
  int            malformed_next   = 0;

  // Flit waiting on each channel and the flit in progress
  logic [2047:0] waiting       [4];
  bit            waiting_valid [4];
  logic [2047:0] current       = '0;
  bit            in_flit       = 0;
  int            chunk_index   = 0;
  int            flit_length   = 4;
  logic [1:0]    current_vc    = '0;
  logic [1:0]    last_vc       = '0;
  longint        serial        = 0;

  initial begin
    for (int v = 0; v < 4; v++) begin
      waiting[v]       = '0;
      waiting_valid[v] = 0;
    end
    fab_tx_data  = '0;
    fab_tx_valid = 1'b0;
    fab_tx_vc    = '0;
    fab_tx_last  = 1'b0;
    commit       = 1'b0;
    commit_vc    = '0;
    commit_flit  = '0;
    errors       = 0;
    committed    = 0;
    discarded    = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d fabric source %0d: %s", cycle, PORT, text);
    end
  endtask

  // Random payload with a tag naming port, chunk and flit. Reserved bytes are
  // zero unless noise is asked for, which the transmitter must overwrite.
  function automatic logic [2047:0] make_flit();
    logic [2047:0] flit;
    logic [511:0]  chunk;
    logic [63:0]   tag;

    for (int c = 0; c < 4; c++) begin
      for (int word = 0; word < 16; word++) begin
        chunk[32*word +: 32] = $urandom;
      end
      if (!reserved_noise) begin
        chunk[511:480] = '0;
        if (c == 0) begin
          chunk[63:0] = '0;
        end
      end
      tag = {8'(PORT), 8'(c), serial[47:0]};
      if (c == 0) begin
        chunk[127:64] = tag;
      end else begin
        chunk[63:0] = tag;
      end
      flit[512*c +: 512] = chunk;
    end
    serial++;
    return flit;
  endfunction

  // ------------------------------------------------------------------------
  // Offer
  // ------------------------------------------------------------------------

  always @(negedge clk_link) begin : offer
    logic [1:0] choice;
    bit         found;

    if (scramble) begin
      for (int word = 0; word < 16; word++) begin
        fab_tx_data[32*word +: 32] = $urandom;
      end
      fab_tx_valid = 1'($urandom);
      fab_tx_vc    = 2'($urandom);
      fab_tx_last  = 1'($urandom);
    end else if (in_flit) begin
      fab_tx_valid = 1'b1;
      fab_tx_vc    = current_vc;
      fab_tx_data  = current[512*chunk_index +: 512];
      fab_tx_last  = chunk_index == flit_length - 1;
    end else if (enable && (limit < 0 || committed < limit) && vc_mask != 4'h0) begin
      if (malformed_request != malformed_served) begin
        malformed_served = malformed_request;
        malformed_next   = malformed_length;
      end

      // Ready channel first, so that a channel without credit blocks no other
      found  = 0;
      choice = last_vc;
      for (int step = 1; step <= 4; step++) begin
        if (!found && vc_mask[2'(last_vc + step)] && fab_tx_ready[2'(last_vc + step)]) begin
          choice = 2'(last_vc + step);
          found  = 1;
        end
      end
      for (int step = 1; step <= 4; step++) begin
        if (!found && vc_mask[2'(last_vc + step)]) begin
          choice = 2'(last_vc + step);
          found  = 1;
        end
      end
      if (!waiting_valid[choice]) begin
        waiting[choice]       = make_flit();
        waiting_valid[choice] = 1;
      end
      fab_tx_valid = 1'b1;
      fab_tx_vc    = choice;
      fab_tx_data  = waiting[choice][511:0];
      fab_tx_last  = malformed_next == 1;
    end else begin
      fab_tx_valid = 1'b0;
      fab_tx_last  = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Transfer
  // ------------------------------------------------------------------------

  always @(posedge clk_link) begin : transfer
    commit <= 1'b0;

    if (checking && in_flit && (fab_tx_ready & ~(4'b1 << current_vc)) != 4'h0) begin
      fail($sformatf("ready %b inside a flit of channel %0d", fab_tx_ready, current_vc));
    end

    if (scramble || !checking || partition_reset) begin
      // A flit cut by a reset is dropped, and the next offer starts afresh
      in_flit = 0;
    end else if (fab_tx_valid && fab_tx_ready[fab_tx_vc]) begin
      if (!in_flit) begin
        in_flit                  = 1;
        chunk_index              = 0;
        current_vc               = fab_tx_vc;
        last_vc                  = fab_tx_vc;
        current                  = waiting[fab_tx_vc];
        waiting_valid[fab_tx_vc] = 0;
        flit_length              = malformed_next > 0 ? malformed_next : 4;
        malformed_next           = 0;
      end
      chunk_index++;
      if (chunk_index == flit_length) begin
        in_flit = 0;
        if (flit_length == 4) begin
          commit      <= 1'b1;
          commit_vc   <= current_vc;
          commit_flit <= current;
          committed++;
        end else begin
          discarded++;
        end
      end
    end
  end

endmodule
