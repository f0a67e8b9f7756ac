// ===========================================================================
// rx_check.sv  Chunk CRC check, header decode and sequence
// ===========================================================================

module rx_check
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         link_up,
  input  logic         rx_restart,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [2:0]   beat_index,
  input  logic         beat_cut,

  input  logic [63:0]  stage_header,
  output logic         stage_release,
  output logic         stage_discard,

  output logic         chunk_pass,
  output logic [1:0]   chunk_index,
  output logic [1:0]   chunk_vc,
  output logic         chunk_shared,
  output logic         flit_abort,

  output logic         rx_hdr_valid,
  output logic         rx_init_valid,
  output header_t      rx_hdr,
  output logic [7:0]   rx_ack_seq,
  output logic         rx_nak,
  output logic [1:0]   rx_nak_id,
  output logic         rx_evt_crc_err,
  output logic         rx_evt_nak,
  output logic         busy
);

  // =========================================================================
  // CRC matrices
  // =========================================================================

  // The CRCs are linear once the initial value is taken out. Each check bit is
  // built as the parity of a constant mask of its inputs, so that synthesis
  // sees balanced XOR trees and not a chain of 128 shift steps.
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic data);
    return {crc[14:0], 1'b0} ^ ({16{crc[15] ^ data}} & 16'h1021);
  endfunction

  function automatic logic [15:0] crc_advance(input logic [15:0] crc, input int bytes);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 8 * bytes; i++) begin
      c = crc_step(c, 1'b0);
    end
    return c;
  endfunction

  // Zero-initial-value CRC of sixteen bytes, byte 0 first and MSB first
  function automatic logic [15:0] crc_bytes(input logic [127:0] bytes);
    logic [15:0] c;
    c = 16'h0000;
    for (int i = 0; i < 16; i++) begin
      for (int b = 7; b >= 0; b--) begin
        c = crc_step(c, bytes[8*i+b]);
      end
    end
    return c;
  endfunction

  // Matrices are flat vectors, row j (the mask of check bit j) at j * width
  function automatic logic [16*128-1:0] bytes_matrix();
    logic [16*128-1:0] m;
    logic [15:0]       column;
    for (int i = 0; i < 128; i++) begin
      column = crc_bytes(128'(1) << i);
      for (int j = 0; j < 16; j++) begin
        m[128*j+i] = column[j];
      end
    end
    return m;
  endfunction

  function automatic logic [16*16-1:0] advance_matrix(input int bytes);
    logic [16*16-1:0] m;
    logic [15:0]      column;
    for (int i = 0; i < 16; i++) begin
      column = crc_advance(16'(1) << i, bytes);
      for (int j = 0; j < 16; j++) begin
        m[16*j+i] = column[j];
      end
    end
    return m;
  endfunction

  function automatic logic [15:0] apply16(input logic [16*16-1:0] m, input logic [15:0] x);
    logic [15:0] y;
    for (int j = 0; j < 16; j++) begin
      y[j] = ^(m[16*j +: 16] & x);
    end
    return y;
  endfunction

  function automatic logic [15:0] apply128(input logic [16*128-1:0] m, input logic [127:0] x);
    logic [15:0] y;
    for (int j = 0; j < 16; j++) begin
      y[j] = ^(m[128*j +: 128] & x);
    end
    return y;
  endfunction

  localparam logic [16*128-1:0] BYTES_MATRIX  = bytes_matrix();
  localparam logic [16*16-1:0]  ADVANCE_TWO   = advance_matrix(2);
  localparam logic [16*16-1:0]  ADVANCE_CHUNK = advance_matrix(16);

  // The 0xFFFF initial value over 30 bytes, taken two bytes further
  localparam logic [15:0] CRC_OFFSET = crc_advance(crc_advance(16'hFFFF, 30), 2);

  // =========================================================================
  // Stage 1: interleave trees
  // =========================================================================

  logic [127:0] even_bytes;
  logic [127:0] odd_bytes;

  // The second beat of a chunk ends with the four CRC bytes, which stay out
  // of the trees.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      even_bytes[8*i +: 8] = beat_data[16*i +: 8];
      odd_bytes[8*i +: 8]  = beat_data[16*i+8 +: 8];
    end
    if (beat_index[0]) begin
      even_bytes[127:112] = 16'h0000;
      odd_bytes[127:112]  = 16'h0000;
    end
  end

  logic        s1_valid;
  logic [2:0]  s1_index;
  logic        s1_cut;
  logic [15:0] s1_crc_even;
  logic [15:0] s1_crc_odd;
  logic [15:0] s1_sent_even;
  logic [15:0] s1_sent_odd;
  logic [4:0]  s1_kind;
  logic [7:0]  s1_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
  end

  // The received CRCs are taken two zero bytes further here, so that the
  // second beat's tree output (two zero bytes short of the chunk end) can be
  // compared without an inverse step.
  always_ff @(posedge clk) begin
    s1_index     <= beat_index;
    s1_cut       <= beat_cut;
    s1_crc_even  <= apply128(BYTES_MATRIX, even_bytes);
    s1_crc_odd   <= apply128(BYTES_MATRIX, odd_bytes);
    s1_sent_even <= apply16(ADVANCE_TWO, {beat_data[8*28 +: 8], beat_data[8*30 +: 8]});
    s1_sent_odd  <= apply16(ADVANCE_TWO, {beat_data[8*29 +: 8], beat_data[8*31 +: 8]});
    s1_kind      <= beat_data[4:0];
    s1_seq       <= beat_data[15:8];
  end

  // =========================================================================
  // Stage 2: chunk verdict
  // =========================================================================

  logic        first_beat;
  logic        second_beat;
  logic        chunk_good;
  logic [15:0] partial_even;
  logic [15:0] partial_odd;

  assign first_beat  = s1_valid && !s1_index[0];
  assign second_beat = s1_valid && s1_index[0];

  // First beat carried on to two bytes past the chunk end
  always_ff @(posedge clk) begin
    if (first_beat) begin
      partial_even <= apply16(ADVANCE_CHUNK, s1_crc_even);
      partial_odd  <= apply16(ADVANCE_CHUNK, s1_crc_odd);
    end
  end

  assign chunk_good = (partial_even ^ s1_crc_even ^ CRC_OFFSET) == s1_sent_even
                      && (partial_odd ^ s1_crc_odd ^ CRC_OFFSET) == s1_sent_odd;

  // =========================================================================
  // Flit state
  // =========================================================================

  logic       flit_live;
  logic       flit_accept;
  logic       flit_expected;
  logic       half_chunk;
  flit_type_e flit_type;
  logic [1:0] flit_vc;
  logic       flit_shared;
  logic [7:0] flit_seq;
  logic [7:0] expected_seq;
  logic [7:0] seq_ahead;
  logic       link_seen;

  logic       header_good;
  logic       is_data;
  logic       seq_match;
  logic       chunk_fail;
  logic       flit_cut;
  logic       gap;
  logic       error;
  logic       new_nak;
  logic       accept_start;
  logic       accept_done;

  logic [7:0] expected_base;
  logic       nak_base;
  logic [1:0] nak_id_base;

  // A verdict in the restart cycle is judged against the initial sequence
  // and nak state, which the same edge loads.
  assign expected_base = rx_restart ? 8'd0 : expected_seq;
  assign nak_base      = rx_restart ? 1'b0 : rx_nak;
  assign nak_id_base   = rx_restart ? 2'd0 : rx_nak_id;

  assign seq_ahead = flit_seq - expected_base;
  assign is_data   = flit_type == FLIT_DATA;
  assign seq_match = seq_ahead == 8'd0;

  assign header_good  = second_beat && s1_index[2:1] == 2'd0 && chunk_good;
  assign accept_start = header_good && link_up && is_data && seq_match;
  assign accept_done  = second_beat && s1_index[2:1] == 2'd3 && chunk_good && flit_accept && link_up;

  // An init flit counts only once its fourth chunk is good. The verdict goes
  // to link control unregistered, so that a flit right behind the init flit
  // that brings the link up is judged in UP.
  assign rx_init_valid = second_beat && s1_index == 3'd7 && chunk_good && flit_live && flit_type == FLIT_INIT;

  // The first failure of a flit is its only error
  assign chunk_fail = second_beat && !chunk_good && flit_live;
  assign flit_cut   = first_beat && s1_cut && flit_live;
  assign gap        = header_good && is_data && seq_ahead != 8'd0 && !seq_ahead[7];
  assign error      = link_up && (chunk_fail || flit_cut || gap);
  assign new_nak    = error && (!nak_base || flit_expected);

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_live     <= 1'b0;
      flit_accept   <= 1'b0;
      flit_expected <= 1'b0;
      half_chunk    <= 1'b0;
    end else if (first_beat && s1_index == 3'd0) begin
      flit_live     <= 1'b1;
      flit_accept   <= 1'b0;
      flit_expected <= 1'b0;
      half_chunk    <= 1'b1;
    end else if (first_beat) begin
      half_chunk    <= 1'b1;
      flit_accept   <= flit_accept && link_up;
    end else if (second_beat) begin
      half_chunk    <= 1'b0;
      flit_live     <= flit_live && chunk_good && !gap && s1_index != 3'd7;
      flit_expected <= flit_expected || (header_good && is_data && seq_match);
      if (s1_index == 3'd1) begin
        flit_accept <= accept_start;
      end else begin
        flit_accept <= flit_accept && chunk_good && link_up && s1_index != 3'd7;
      end
    end
  end

  // Header fields of chunk 0
  always_ff @(posedge clk) begin
    if (first_beat && s1_index == 3'd0) begin
      flit_type   <= flit_type_e'(s1_kind[1:0]);
      flit_vc     <= s1_kind[3:2];
      flit_shared <= s1_kind[4];
      flit_seq    <= s1_seq;
    end
  end

  // =========================================================================
  // Sequence and nak state
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_seq <= 8'd0;
      rx_ack_seq   <= 8'd255;
      rx_nak       <= 1'b0;
      rx_nak_id    <= 2'd0;
    end else begin
      if (rx_restart) begin
        expected_seq <= 8'd0;
        rx_ack_seq   <= 8'd255;
        rx_nak       <= 1'b0;
        rx_nak_id    <= 2'd0;
      end
      if (accept_done) begin
        expected_seq <= flit_seq + 8'd1;
        rx_ack_seq   <= flit_seq;
        rx_nak       <= 1'b0;
      end else if (new_nak) begin
        rx_nak       <= 1'b1;
        rx_nak_id    <= nak_id_base + 2'd1;
      end
    end
  end

  // =========================================================================
  // Outputs
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_release  <= 1'b0;
      stage_discard  <= 1'b0;
      chunk_pass     <= 1'b0;
      chunk_index    <= 2'd0;
      chunk_vc       <= 2'd0;
      chunk_shared   <= 1'b0;
      flit_abort     <= 1'b0;
      rx_hdr_valid   <= 1'b0;
      rx_evt_crc_err <= 1'b0;
      rx_evt_nak     <= 1'b0;
    end else begin
      stage_release  <= second_beat;
      stage_discard  <= first_beat && s1_cut && half_chunk;
      chunk_pass     <= (s1_index == 3'd1) ? accept_start : second_beat && flit_accept && chunk_good && link_up;
      chunk_index    <= s1_index[2:1];
      flit_abort     <= flit_accept && ((second_beat && !(chunk_good && link_up)) || (first_beat && s1_cut));
      rx_hdr_valid   <= header_good;
      rx_evt_crc_err <= second_beat && !chunk_good;
      rx_evt_nak     <= new_nak;
      if (second_beat && s1_index == 3'd1) begin
        chunk_vc     <= flit_vc;
        chunk_shared <= flit_shared;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_good) begin
      rx_hdr <= header_t'(stage_header);
    end
  end

  // A change of link state holds the receive clock for one edge, so that the
  // restart pulse is seen while the path is idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_seen <= 1'b0;
    end else begin
      link_seen <= link_up;
    end
  end

  assign busy = s1_valid || stage_release || stage_discard || chunk_pass || flit_abort
                || rx_hdr_valid || rx_evt_crc_err || rx_evt_nak || link_up != link_seen;

endmodule
