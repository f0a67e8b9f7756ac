// ===========================================================================
// tx_ingress.sv  Fabric chunk register, flit checks and credits
// ===========================================================================

module tx_ingress
  import d2d_pkg::*;
(
  input  logic            clk_in,
  input  logic            clk,
  input  logic            rst,

  input  logic [511:0]    fab_tx_data,
  input  logic            fab_tx_valid,
  output logic [3:0]      fab_tx_ready,
  input  logic [1:0]      fab_tx_vc,
  input  logic            fab_tx_last,

  input  logic            link_up,
  input  logic            link_restart,
  input  logic [7:0]      tx_oldest,
  input  logic [3:0][7:0] credit_limit,
  input  logic [7:0]      shared_limit,

  output logic            chunk_valid,
  output logic [511:0]    chunk_data,
  output logic [1:0]      chunk_index,
  output logic [1:0]      chunk_vc,
  output logic            chunk_shared,
  output logic [7:0]      chunk_seq,
  output logic            chunk_write,
  output logic            chunk_commit,
  input  logic            chunk_take
);

  // ------------------------------------------------------------------------
  // Chunk register
  // ------------------------------------------------------------------------

  logic take;

  assign take = fab_tx_valid & fab_tx_ready[fab_tx_vc];

  // The ingress gate opens only while this register is empty. A held chunk
  // is therefore never overwritten by an offer that is not taken.
  always_ff @(posedge clk_in) begin
    chunk_data <= fab_tx_data;
  end

  // ------------------------------------------------------------------------
  // Flit position and malformed flits
  // ------------------------------------------------------------------------

  logic [1:0] position;
  logic       discarding;
  logic [1:0] flit_vc;
  logic       flit_shared;
  logic [7:0] flit_seq;
  logic       flit_start;
  logic       drop;
  logic       commit;

  logic [3:0] reserved_free;
  logic       shared_free;
  logic [3:0] credit_free;
  logic [7:0] reserved_count [4];
  logic [7:0] shared_count;

  assign flit_start = (position == 2'd0) & ~discarding;

  assign commit = take & ~discarding & link_up & fab_tx_last & (position == 2'd3);

  assign drop = discarding | ~link_up | (fab_tx_last != (position == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      position    <= 2'd0;
      discarding  <= 1'b0;
      flit_vc     <= 2'd0;
      flit_shared <= 1'b0;
    end else begin
      if (take) begin
        if (fab_tx_last) begin
          position   <= 2'd0;
          discarding <= 1'b0;
        end else begin
          position   <= position + 2'd1;
          discarding <= discarding | ~link_up | (position == 2'd3);
        end
        if (flit_start) begin
          flit_vc     <= fab_tx_vc;
          flit_shared <= ~reserved_free[fab_tx_vc];
        end
      end else if (~link_up & ~flit_start) begin
        discarding <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Chunk tags
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | link_restart) begin
      chunk_valid <= 1'b0;
    end else if (take) begin
      chunk_valid <= 1'b1;
    end else if (chunk_take) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      chunk_index  <= position;
      chunk_vc     <= flit_start ? fab_tx_vc : flit_vc;
      chunk_shared <= flit_start ? ~reserved_free[fab_tx_vc] : flit_shared;
      chunk_seq    <= flit_seq;
      chunk_write  <= ~drop;
      chunk_commit <= commit;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence numbers and credits used
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | link_restart) begin
      flit_seq     <= 8'd0;
      shared_count <= 8'd0;
      for (int vc = 0; vc < NUM_VC; vc++)
        reserved_count[vc] <= 8'd0;
    end else if (commit) begin
      flit_seq <= flit_seq + 8'd1;
      if (flit_shared)
        shared_count <= shared_count + 8'd1;
      else
        reserved_count[flit_vc] <= reserved_count[flit_vc] + 8'd1;
    end
  end

  // Limits count modulo 256. A pool is free when its limit is 1 to 127 ahead.
  always_comb begin
    logic [7:0] ahead;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      ahead = credit_limit[vc] - reserved_count[vc];
      reserved_free[vc] = (ahead != 8'd0) & ~ahead[7];
    end
    ahead = shared_limit - shared_count;
    shared_free = (ahead != 8'd0) & ~ahead[7];
    credit_free = reserved_free | {4{shared_free}};
  end

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  logic [7:0] outstanding;
  logic       room;
  logic       hold_next;
  logic [3:0] offer;

  assign outstanding = flit_seq - tx_oldest;

  assign room = (outstanding < 8'(RETRY_FLITS));

  assign hold_next = chunk_valid & ~chunk_take;

  always_comb begin
    if (flit_start)
      offer = credit_free & {4{link_up & room}};
    else
      offer = 4'b0001 << flit_vc;
  end

  // Ready is cleared after every transfer. The late fabric inputs then reach
  // only the reset term of these flops.
  always_ff @(posedge clk) begin
    if (rst | link_restart | take | hold_next)
      fab_tx_ready <= 4'b0000;
    else
      fab_tx_ready <= offer;
  end

endmodule
