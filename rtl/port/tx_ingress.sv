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
  input  logic            link_drop,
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
  input  logic            chunk_take,
  input  logic [1:0]      take_free_next
);

  // ------------------------------------------------------------------------
  // Boundary registers
  // ------------------------------------------------------------------------

  logic [1:0] offer_vc;
  logic       offer_last;
  logic [3:0] offer_hit;
  logic [3:0] offer_shared;
  logic       offer_link_up;
  logic [3:0] reserved_free;
  logic [3:0] reserved_after;

  // The fabric control inputs go straight into flops, and the transfer is
  // decided one cycle later from these copies. offer_hit marks the channel
  // of a transfer, which an offer on a channel without ready leaves clear.
  // A flit may start in the cycle in which the one before it commits, so
  // the reserved credits are taken after that commit.
  always_ff @(posedge clk) begin
    offer_vc      <= fab_tx_vc;
    offer_last    <= fab_tx_last;
    offer_shared  <= ~reserved_after;
    offer_link_up <= link_up & ~link_restart;
  end

  always_ff @(posedge clk) begin
    if (rst)
      offer_hit <= 4'b0000;
    else
      offer_hit <= {4{fab_tx_valid}} & fab_tx_ready & (4'b0001 << fab_tx_vc);
  end

  // The gated clock captures the data at the same edge as the copies above.
  always_ff @(posedge clk_in) begin
    chunk_data <= fab_tx_data;
  end

  logic take;

  assign take = (offer_hit != 4'b0000);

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

  assign flit_start = (position == 2'd0) & ~discarding;

  assign commit = take & ~discarding & offer_link_up & offer_last & (position == 2'd3);

  assign drop = discarding | ~offer_link_up | (offer_last != (position == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      position    <= 2'd0;
      discarding  <= 1'b0;
      flit_vc     <= 2'd0;
      flit_shared <= 1'b0;
    end else begin
      if (take) begin
        if (offer_last) begin
          position   <= 2'd0;
          discarding <= 1'b0;
        end else begin
          position   <= position + 2'd1;
          discarding <= discarding | ~offer_link_up | (position == 2'd3);
        end
        if (flit_start) begin
          flit_vc     <= offer_vc;
          flit_shared <= offer_shared[offer_vc];
        end
      end else if (~offer_link_up & ~flit_start) begin
        discarding <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Chunk to the framer
  // ------------------------------------------------------------------------

  logic        held;
  logic [1:0]  taken_vc;
  logic        taken_shared;
  logic [14:0] taken_tags;
  logic [14:0] held_tags;

  assign taken_vc     = flit_start ? offer_vc : flit_vc;
  assign taken_shared = flit_start ? offer_shared[offer_vc] : flit_shared;
  assign taken_tags   = {position, taken_vc, taken_shared, flit_seq, ~drop, commit};

  // A chunk goes to the framer in the cycle after its transfer, and a copy
  // of its tags keeps it while the framer holds it off.
  assign chunk_valid = take | held;

  assign {chunk_index, chunk_vc, chunk_shared, chunk_seq, chunk_write, chunk_commit} = held ? held_tags : taken_tags;

  logic hold_next;

  assign hold_next = chunk_valid & ~chunk_take;

  always_ff @(posedge clk) begin
    if (rst | link_restart)
      held <= 1'b0;
    else
      held <= hold_next;
  end

  always_ff @(posedge clk) begin
    if (take)
      held_tags <= taken_tags;
  end

  // ------------------------------------------------------------------------
  // Sequence numbers and credits used
  // ------------------------------------------------------------------------

  logic [7:0] reserved_count [4];
  logic [7:0] shared_count;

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

  // Limits count modulo 256. A pool is free when its limit is 1 to 127
  // ahead, and stays free after one more flit when it is 2 to 127 ahead.
  logic [3:0] reserved_spare;
  logic       shared_free;
  logic       shared_spare;

  always_comb begin
    logic [7:0] ahead;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      ahead = credit_limit[vc] - reserved_count[vc];
      reserved_free[vc]  = (ahead != 8'd0) & ~ahead[7];
      reserved_spare[vc] = (ahead[6:1] != 6'd0) & ~ahead[7];
    end
    ahead = shared_limit - shared_count;
    shared_free  = (ahead != 8'd0) & ~ahead[7];
    shared_spare = (ahead[6:1] != 6'd0) & ~ahead[7];
  end

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  logic [7:0] outstanding;
  logic       room;
  logic       room_after;
  logic [3:0] credit_free;
  logic [3:0] credit_after;
  logic [3:0] flit_vc_bit;
  logic [3:0] offer_now;
  logic [3:0] offer_after;
  logic       link_open;

  // A flit start is not offered in the cycle the link goes down, because
  // the ready register would show it to the fabric in INIT.
  assign link_open = link_up & ~link_drop;

  assign outstanding = flit_seq - tx_oldest;

  assign room = (outstanding < 8'(RETRY_FLITS));

  assign flit_vc_bit = 4'b0001 << flit_vc;

  assign credit_free = reserved_free | {4{shared_free}};

  // Credits and room once the flit in progress commits
  logic [3:0] credit_commit;
  logic       room_commit;

  assign room_commit = (outstanding < 8'(RETRY_FLITS - 1));

  always_comb begin
    if (flit_shared)
      credit_commit = reserved_free | {4{shared_spare}};
    else
      credit_commit = (reserved_free & ~flit_vc_bit) | (reserved_spare & flit_vc_bit) | {4{shared_free}};
  end

  assign reserved_after = (commit & ~flit_shared) ? (reserved_free & ~flit_vc_bit) | (reserved_spare & flit_vc_bit) : reserved_free;

  // Both offers are formed from flops, and the transfer only selects.
  // The one after a transfer counts the flit it may commit.
  assign credit_after = commit ? credit_commit : credit_free;
  assign room_after   = commit ? room_commit : room;

  always_comb begin
    if (flit_start)
      offer_now = credit_free & {4{link_open & room}};
    else
      offer_now = flit_vc_bit;

    if (offer_last)
      offer_after = credit_after & {4{link_open & room_after}};
    else
      offer_after = 4'b0001 << taken_vc;
  end

  // The ready register holds the offer for a cycle without a transfer
  // before it, because the transfer is known only a cycle later. After the
  // transfer of a last chunk the end register is shown instead, and after
  // any other transfer nothing, since the chunk register then stays full.
  // The end register holds the offer for the next flit in case the fourth
  // chunk is taken now, and needs the framer free for that chunk in the
  // next cycle, so that a first chunk can load behind it. The transfer only
  // selects, and no fabric input reaches either register.
  logic [3:0] ready_register;
  logic [3:0] ready_end;
  logic       end_possible;

  assign fab_tx_ready = take ? ready_end & {4{offer_last}} : ready_register;

  assign end_possible = ~chunk_valid & ~discarding & (position == 2'd3) & offer_link_up
                      & link_open & room_commit & take_free_next[flit_seq[0]];

  always_ff @(posedge clk) begin
    if (rst | link_restart | ~end_possible)
      ready_end <= 4'b0000;
    else
      ready_end <= credit_commit;
  end

  always_ff @(posedge clk) begin
    if (rst | link_restart | hold_next)
      ready_register <= 4'b0000;
    else if (take)
      ready_register <= offer_after;
    else
      ready_register <= offer_now;
  end

endmodule
