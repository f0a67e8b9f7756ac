// ===========================================================================
// rx_buf.sv  Receive buffer, bypass and fabric output
// ===========================================================================

module rx_buf (
  input  logic         clk,
  input  logic         rst,

  input  logic         chunk_pass,
  input  logic [1:0]   chunk_index,
  input  logic [1:0]   chunk_vc,
  input  logic         chunk_shared,
  input  logic         flit_abort,
  input  logic [511:0] stage_chunk,

  output logic [511:0] fab_rx_data,
  output logic         fab_rx_valid,
  input  logic [3:0]   fab_rx_ready,
  output logic [1:0]   fab_rx_vc,
  output logic         fab_rx_last,
  output logic         fab_rx_abort,

  output logic         rx_cred_ret,
  output logic [1:0]   rx_cred_ret_vc,
  output logic         rx_cred_ret_shared,
  output logic         rx_buf_empty,

  input  logic         ingress_busy,
  input  logic         check_busy,
  input  logic         stage_busy,
  output logic         rx_busy,

  input  logic         bist_active,
  input  logic         bist_rf_we,
  input  logic [5:0]   bist_rf_waddr,
  input  logic [63:0]  bist_rf_wdata,
  input  logic         bist_rf_re,
  input  logic [5:0]   bist_rf_raddr,
  output logic [511:0] bist_rf_rdata
);

  // =========================================================================
  // State
  // =========================================================================

  // Slots
  logic [15:0]      free_slots;
  logic [15:0]      slot_shared;
  logic [3:0]       next_slot [16];
  logic [3:0]       alloc_slot;

  // Channel queues
  logic [3:0]       queue_head  [4];
  logic [3:0]       queue_tail  [4];
  logic [4:0]       queue_count [4];

  // Arriving flit
  logic             in_active;
  logic [3:0]       in_slot;
  logic [1:0]       in_vc;
  logic [2:0]       in_count;
  logic [3:0]       in_prev_tail;

  // Output flit
  logic             of_active;
  logic [3:0]       of_slot;
  logic [1:0]       of_vc;
  logic             of_shared;
  logic             of_committed;
  logic [2:0]       of_load_next;
  logic [2:0]       of_issue_next;

  // Buffer read in flight
  logic             read_valid;
  logic [1:0]       read_chunk;

  // Queue updates
  logic [3:0]       append;
  logic [3:0]       dequeue;
  logic [3:0]       remove;

  // Scheduler
  logic [3:0]       ready_seen;
  logic [1:0]       round_robin;

  // Output register
  logic             out_first;

  // =========================================================================
  // Fabric handshake
  // =========================================================================

  // fab_rx_ready arrives late in the cycle. Each use is an AND-OR of its
  // four bits with a one-hot mask prepared from registers, and it reaches
  // only register enables and next-state selects, never a buffer pin.
  logic [3:0] offer;
  logic [3:0] arrival;
  logic [3:0] take_channel;
  logic       take;
  logic       ready_arrival;
  logic       out_free;
  logic       withdraw;
  logic       flit_done;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      offer[v]   = fab_rx_valid && fab_rx_vc == 2'(v);
      arrival[v] = chunk_vc == 2'(v);
    end
  end

  assign take_channel  = fab_rx_ready & offer;
  assign take          = take_channel != 4'd0;
  assign ready_arrival = (fab_rx_ready & arrival) != 4'd0;
  assign out_free      = !fab_rx_valid || take;

  // An untaken first chunk is withdrawn so that another channel can be offered
  assign withdraw  = fab_rx_valid && out_first && !take;
  assign flit_done = take && fab_rx_last;

  // =========================================================================
  // Arrival
  // =========================================================================

  logic       arrive_first;
  logic [3:0] arrive_slot;
  logic       abort_output;

  assign arrive_first = chunk_pass && chunk_index == 2'd0;
  assign arrive_slot  = arrive_first ? alloc_slot : in_slot;
  assign abort_output = flit_abort && of_active && of_slot == in_slot;

  // Lowest free slot
  always_comb begin
    alloc_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (free_slots[s]) begin
        alloc_slot = 4'(s);
      end
    end
  end

  // =========================================================================
  // Scheduler
  // =========================================================================

  logic [3:0] candidate;
  logic       pick;
  logic [1:0] pick_vc;

  // A queue whose only flit is being aborted has no candidate
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      candidate[v] = ready_seen[v] && queue_count[v] != 5'd0
                     && !(remove[v] && queue_count[v] == 5'd1);
    end
  end

  always_comb begin
    pick_vc = round_robin;
    for (int step = 3; step >= 0; step--) begin
      if (candidate[2'(round_robin + 2'(step))]) begin
        pick_vc = 2'(round_robin + 2'(step));
      end
    end
  end

  assign pick = !of_active && candidate != 4'd0;

  // =========================================================================
  // Bypass
  // =========================================================================

  // A first chunk goes straight out only when nothing else wants the output
  // and its channel holds no older flit. It is written to the buffer as
  // well, so that a withdrawn offer can be read back later.
  logic bypass_first;
  logic bypass_next;
  logic bypass_load;

  assign bypass_first = arrive_first && !of_active && candidate == 4'd0
                        && queue_count[chunk_vc] == 5'd0;

  // Later chunks of a flit already taken at the fabric need no buffer entry
  assign bypass_next = chunk_pass && chunk_index != 2'd0 && of_active && of_committed
                       && of_slot == in_slot && !fab_rx_valid
                       && of_load_next == {1'b0, chunk_index}
                       && of_issue_next == of_load_next;

  assign bypass_load = (bypass_first && ready_arrival) || bypass_next;

  // =========================================================================
  // Buffer access
  // =========================================================================

  logic       write_enable;
  logic [5:0] write_address;
  logic       chunk_ready;
  logic [2:0] inflight;
  logic       issue;
  logic [5:0] read_address;
  logic       read_match;
  logic       read_load;
  logic       rewind;

  assign write_enable  = chunk_pass && !bypass_next;
  assign write_address = {arrive_slot, chunk_index};

  // Chunk availability of the output flit
  assign chunk_ready = !(in_active && of_slot == in_slot) || of_issue_next < in_count;
  assign inflight    = of_issue_next - of_load_next;

  assign issue = pick || (of_active && of_issue_next != 3'd4 && chunk_ready && inflight <= 3'd1);

  always_comb begin
    if (of_active) begin
      read_address = {of_slot, of_issue_next[1:0]};
    end else begin
      read_address = {queue_head[pick_vc], 2'd0};
    end
  end

  // Read data reaches the output register one cycle after the read
  assign read_match = read_valid && of_active && {1'b0, read_chunk} == of_load_next;
  assign read_load  = read_match && out_free && !abort_output;

  // A read whose data finds the output still full is issued again
  assign rewind = read_match && !out_free;

  // =========================================================================
  // Macros
  // =========================================================================

  logic         macro_write_enable;
  logic [5:0]   macro_write_address;
  logic         macro_read_enable;
  logic [5:0]   macro_read_address;
  logic [511:0] read_data;

  assign macro_write_enable  = bist_active ? bist_rf_we    : write_enable;
  assign macro_write_address = bist_active ? bist_rf_waddr : write_address;
  assign macro_read_enable   = bist_active ? bist_rf_re    : issue;
  assign macro_read_address  = bist_active ? bist_rf_raddr : read_address;

  for (genvar k = 0; k < 8; k++) begin : g_macro
    sram_1r1w_64x64 u_ram (
      .clk           (clk),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (bist_active ? bist_rf_wdata : stage_chunk[64*k +: 64]),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (read_data[64*k +: 64])
    );
  end

  assign bist_rf_rdata = read_data;

  // =========================================================================
  // Output register
  // =========================================================================

  // The source select comes from registers alone, and fab_rx_ready reaches
  // only the load enable.
  logic       out_load;
  logic       from_stage;
  logic [1:0] load_chunk;

  (* keep *) logic       load_early;
  (* keep *) logic [3:0] load_mask;

  assign load_early = bypass_next || (read_match && !abort_output && !fab_rx_valid);
  assign load_mask  = (arrival & {4{bypass_first}}) | (offer & {4{read_match && !abort_output}});
  assign out_load   = load_early || (fab_rx_ready & load_mask) != 4'd0;
  assign from_stage = bypass_first || bypass_next;
  assign load_chunk = from_stage ? chunk_index : read_chunk;

  always_ff @(posedge clk) begin
    if (out_load) begin
      fab_rx_data <= from_stage ? stage_chunk : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_vc   <= 2'd0;
      fab_rx_last <= 1'b0;
      out_first   <= 1'b0;
    end else if (out_load) begin
      fab_rx_vc   <= from_stage ? chunk_vc : of_vc;
      fab_rx_last <= load_chunk == 2'd3;
      out_first   <= load_chunk == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_valid <= 1'b0;
    end else begin
      fab_rx_valid <= out_load || (fab_rx_valid && !(take || withdraw || abort_output));
    end
  end

  // Abort after the taken chunks, and throughout reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_abort <= 1'b1;
    end else begin
      fab_rx_abort <= abort_output && (of_committed || take);
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_cred_ret        <= 1'b0;
      rx_cred_ret_vc     <= 2'd0;
      rx_cred_ret_shared <= 1'b0;
    end else begin
      rx_cred_ret <= flit_done;
      if (flit_done) begin
        rx_cred_ret_vc     <= of_vc;
        rx_cred_ret_shared <= of_shared;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 4'd0;
    end else begin
      ready_seen <= fab_rx_ready;
    end
  end

  // =========================================================================
  // Output flit
  // =========================================================================

  // Every next value is prepared from registers, and the late handshake
  // terms (take, ready_arrival, read_load, rewind) only pick between them.
  logic       of_start;
  logic [2:0] load_after;
  logic [2:0] issue_after;

  assign of_start = pick || bypass_first;

  always_comb begin
    if (pick) begin
      load_after  = 3'd0;
      issue_after = 3'd1;
    end else if (bypass_first) begin
      load_after  = 3'd1;
      issue_after = 3'd1;
    end else begin
      load_after  = of_load_next + 3'd1;
      issue_after = (bypass_next || issue) ? of_issue_next + 3'd1 : of_issue_next;
    end
  end

  // A start on a bypass that the fabric refuses leaves the flit inactive, so
  // the other fields may load on the early condition alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      of_active <= 1'b0;
    end else begin
      of_active <= pick || (bypass_first && ready_arrival)
                   || (of_active && !(flit_done || withdraw || abort_output));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      of_slot     <= 4'd0;
      of_vc       <= 2'd0;
      of_shared   <= 1'b0;
      round_robin <= 2'd0;
    end else if (pick) begin
      of_slot     <= queue_head[pick_vc];
      of_vc       <= pick_vc;
      of_shared   <= slot_shared[queue_head[pick_vc]];
      round_robin <= pick_vc + 2'd1;
    end else if (bypass_first) begin
      of_slot     <= alloc_slot;
      of_vc       <= chunk_vc;
      of_shared   <= chunk_shared;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      of_committed  <= 1'b0;
      of_load_next  <= 3'd0;
      of_issue_next <= 3'd0;
    end else begin
      of_committed <= !of_start && (of_committed || (take && out_first));

      if (of_start || bypass_next || read_load) begin
        of_load_next <= load_after;
      end

      if (rewind && !of_start && !bypass_next) begin
        of_issue_next <= of_load_next;
      end else begin
        of_issue_next <= issue_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_chunk <= 2'd0;
    end else begin
      read_valid <= issue;
      read_chunk <= read_address[1:0];
    end
  end

  // =========================================================================
  // Arriving flit
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_active    <= 1'b0;
      in_slot      <= 4'd0;
      in_vc        <= 2'd0;
      in_count     <= 3'd0;
      in_prev_tail <= 4'd0;
    end else if (arrive_first) begin
      in_active    <= 1'b1;
      in_slot      <= alloc_slot;
      in_vc        <= chunk_vc;
      in_count     <= 3'd1;
      in_prev_tail <= queue_tail[chunk_vc];
    end else if (chunk_pass) begin
      in_active    <= chunk_index != 2'd3;
      in_count     <= in_count + 3'd1;
    end else if (flit_abort) begin
      in_active    <= 1'b0;
    end
  end

  // =========================================================================
  // Slots and queues
  // =========================================================================

  // The arriving flit is always the tail of its queue, so an abort takes it
  // back off the tail. The output flit is always a queue head.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      append[v]  = arrive_first && chunk_vc == 2'(v);
      dequeue[v] = take_channel[v] && fab_rx_last;
      remove[v]  = flit_abort && in_vc == 2'(v);
    end
  end

  // Count and head are prepared for both outcomes of the dequeue, which
  // depends on the fabric handshake.
  logic [4:0] count_kept [4];
  logic [3:0] head_kept  [4];
  logic [3:0] head_taken [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      count_kept[v] = queue_count[v] + 5'(append[v]) - 5'(remove[v]);
      head_kept[v]  = (append[v] && queue_count[v] == 5'd0) ? alloc_slot : queue_head[v];
      head_taken[v] = (append[v] && queue_count[v] == 5'd1) ? alloc_slot : next_slot[queue_head[v]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < 4; v++) begin
        queue_count[v] <= 5'd0;
        queue_head[v]  <= 4'd0;
        queue_tail[v]  <= 4'd0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (dequeue[v]) begin
          queue_count[v] <= count_kept[v] - 5'd1;
          queue_head[v]  <= head_taken[v];
        end else begin
          queue_count[v] <= count_kept[v];
          queue_head[v]  <= head_kept[v];
        end

        if (append[v]) begin
          queue_tail[v] <= alloc_slot;
        end else if (remove[v]) begin
          queue_tail[v] <= in_prev_tail;
        end
      end
    end
  end

  // Links and slot flags hold no state of their own until a slot is taken.
  // The tail of an empty queue is stale and may be another queue's slot, so
  // it is never linked.
  always_ff @(posedge clk) begin
    if (arrive_first) begin
      slot_shared[alloc_slot] <= chunk_shared;
      if (queue_count[chunk_vc] != 5'd0) begin
        next_slot[queue_tail[chunk_vc]] <= alloc_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= 16'hFFFF;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (arrive_first && alloc_slot == 4'(s)) begin
          free_slots[s] <= 1'b0;
        end else if ((flit_done && of_slot == 4'(s)) || (flit_abort && in_slot == 4'(s))) begin
          free_slots[s] <= 1'b1;
        end
      end
    end
  end

  // =========================================================================
  // Status
  // =========================================================================

  assign rx_buf_empty = free_slots == 16'hFFFF && !fab_rx_valid;

  assign rx_busy = ingress_busy || check_busy || stage_busy || !rx_buf_empty
                   || read_valid || fab_rx_abort || rx_cred_ret;

  // Credits bound the arriving flits to the sixteen slots. The checks start
  // after the first reset, before which the state is unknown.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!arrive_first || free_slots != 16'd0);
      assert (!(chunk_pass && flit_abort));
      assert (of_active || !fab_rx_valid);
    end
  end
`endif

endmodule
