// ===========================================================================
// rx_stage.sv  Beat staging FIFO until chunk verdict
// ===========================================================================

module rx_stage #(
  parameter int STAGE_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic         beat_high,
  input  logic [255:0] beat_data,

  input  logic         stage_release,
  input  logic         stage_discard,
  output logic [511:0] stage_chunk,
  output logic [63:0]  stage_header,
  output logic         busy
);

  // Low beats (bytes 0 to 31 of a chunk) and high beats sit in separate
  // banks, so that a chunk is always one head of each and each read mux
  // spans only half the depth. The low bank keeps at least three entries,
  // because the low beats of two cut flits wait for their discards while the
  // next chunk 0 is written.
  localparam int LOW_DEPTH  = (STAGE_DEPTH + 1) / 2 < 3 ? 3 : (STAGE_DEPTH + 1) / 2;
  localparam int HIGH_DEPTH = STAGE_DEPTH / 2;

  logic [255:0]          low_entry   [LOW_DEPTH];
  logic [255:0]          high_entry  [HIGH_DEPTH];
  logic [LOW_DEPTH-1:0]  low_write;
  logic [LOW_DEPTH-1:0]  low_head;
  logic [LOW_DEPTH-1:0]  low_next;
  logic [LOW_DEPTH-1:0]  header_select;
  logic [HIGH_DEPTH-1:0] high_write;
  logic [HIGH_DEPTH-1:0] high_head;
  logic                  low_push;
  logic                  high_push;
  logic                  low_pop;
  logic [2:0]            low_count;
  logic [2:0]            high_count;

  assign low_push  = beat_valid && !beat_high;
  assign high_push = beat_valid && beat_high;
  assign low_pop   = stage_release || stage_discard;

  // One-hot pointers, rotated by one entry per push or pop
  function automatic logic [LOW_DEPTH-1:0] low_rotate(input logic [LOW_DEPTH-1:0] pointer);
    return {pointer[LOW_DEPTH-2:0], pointer[LOW_DEPTH-1]};
  endfunction

  function automatic logic [HIGH_DEPTH-1:0] high_rotate(input logic [HIGH_DEPTH-1:0] pointer);
    return {pointer[HIGH_DEPTH-2:0], pointer[HIGH_DEPTH-1]};
  endfunction

  assign low_next = low_rotate(low_head);

  // A discard of the half chunk in front is still pending in the cycle in
  // which the next chunk 0 is judged.
  assign header_select = stage_discard ? low_next : low_head;

  // =========================================================================
  // Storage
  // =========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOW_DEPTH; i++) begin
      if (low_push && low_write[i]) begin
        low_entry[i] <= beat_data;
      end
    end
    for (int i = 0; i < HIGH_DEPTH; i++) begin
      if (high_push && high_write[i]) begin
        high_entry[i] <= beat_data;
      end
    end
  end

  // =========================================================================
  // Pointers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      low_write  <= LOW_DEPTH'(1);
      low_head   <= LOW_DEPTH'(1);
      high_write <= HIGH_DEPTH'(1);
      high_head  <= HIGH_DEPTH'(1);
      low_count  <= 3'd0;
      high_count <= 3'd0;
    end else begin
      if (low_push) begin
        low_write <= low_rotate(low_write);
      end
      if (low_pop) begin
        low_head <= low_next;
      end
      if (high_push) begin
        high_write <= high_rotate(high_write);
      end
      if (stage_release) begin
        high_head <= high_rotate(high_head);
      end
      low_count  <= low_count + 3'(low_push) - 3'(low_pop);
      high_count <= high_count + 3'(high_push) - 3'(stage_release);
    end
  end

  assign busy = low_count != 3'd0 || high_count != 3'd0;

  // =========================================================================
  // Chunk at the heads
  // =========================================================================

  always_comb begin
    logic [255:0] low_beat;
    logic [255:0] high_beat;
    logic [63:0]  header;
    low_beat  = '0;
    high_beat = '0;
    header    = '0;
    for (int i = 0; i < LOW_DEPTH; i++) begin
      low_beat = low_beat | (low_entry[i] & {256{low_head[i]}});
      header   = header | (low_entry[i][63:0] & {64{header_select[i]}});
    end
    for (int i = 0; i < HIGH_DEPTH; i++) begin
      high_beat = high_beat | (high_entry[i] & {256{high_head[i]}});
    end
    stage_chunk  = {high_beat, low_beat};
    stage_header = header;
  end

  // Overflow would overwrite a beat that has no verdict yet. The checks
  // start after the first reset, before which the counts are unknown.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!low_push || low_count < 3'(LOW_DEPTH) || low_pop);
      assert (!high_push || high_count < 3'(HIGH_DEPTH) || stage_release);
      assert (!(stage_release && stage_discard));
    end
  end
`endif

endmodule
