// ===========================================================================
// top_fabric_sink.sv  Fabric receive model and flit scoreboard
// ===========================================================================

`timescale 1ns / 1ps

module top_fabric_sink #(
  parameter int PORT = 0
) (
  input  logic          clk_link,
  input  longint        cycle,
  input  logic          scramble,
  input  logic          checking,
  input  logic          rst_link_n,
  input  logic          reset_window,
  input  logic          disturb,

  input  logic          stall,
  input  logic [3:0]    blocked,
  input  int            ready_percent,
  input  logic          latency_on,

  output logic [3:0]    fab_rx_ready,
  input  logic [511:0]  fab_rx_data,
  input  logic          fab_rx_valid,
  input  logic [1:0]    fab_rx_vc,
  input  logic          fab_rx_last,
  input  logic          fab_rx_abort,

  input  logic [255:0]  phy_rx_data,
  input  logic          phy_rx_valid,
  input  logic          phy_rx_sof,

  input  logic          commit,
  input  logic [1:0]    commit_vc,
  input  logic [2047:0] commit_flit,

  output int            errors,
  output int            delivered,
  output int            lost,
  output int            aborts,
  output int            max_latency,
  output int            outstanding,
  output int            held [4],
  output logic          partial
);

  import bench_pkg::*;

  localparam int SLOTS = 64;

  // Expected flits of each channel, oldest first
  logic [2047:0] queue_flit   [4][SLOTS];
  bit            queue_lose   [4][SLOTS];
  int            head         [4];
  int            count        [4];
  int            firm         [4];

  // Flit in progress at the fabric
  bit            in_flit      = 0;
  bit            unknown_flit = 0;
  int            chunk_index  = 0;
  logic [1:0]    current_vc   = '0;
  int            abort_run    = 0;
  bit            abort_alone  = 0;
  // Set once a reset has held the abort: before that, from a random start,
  // the port's outputs are not yet defined
  bit            abort_held   = 0;
  bit            last_disturb = 0;

  // Arrival of each chunk's last beat, by tag
  longint        arrival      [longint];
  bit            rx_in_flit   = 0;
  int            rx_beat      = 0;
  bit            rx_is_data   = 0;
  logic [63:0]   rx_tag       = '0;

  // Payload of each chunk, less the header and CRC bytes
  logic [511:0]  chunk_mask   [4];

  initial begin
    for (int v = 0; v < 4; v++) begin
      head[v]  = 0;
      count[v] = 0;
      firm[v]  = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        queue_flit[v][slot] = '0;
        queue_lose[v][slot] = 0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      chunk_mask[c]          = {512{1'b1}};
      chunk_mask[c][511:480] = '0;
    end
    chunk_mask[0][63:0] = '0;
    fab_rx_ready = 4'h0;
    errors       = 0;
    delivered    = 0;
    lost         = 0;
    aborts       = 0;
    max_latency  = 0;
    outstanding  = 0;
    partial      = 1'b0;
    for (int v = 0; v < 4; v++) begin
      held[v] = 0;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d fabric sink %0d: %s", cycle, PORT, text);
    end
  endtask

  function automatic bit same(input logic [511:0] seen, input logic [511:0] wanted, input int c);
    return ((seen ^ wanted) & chunk_mask[c]) == '0;
  endfunction

  function automatic logic [63:0] tag_of(input logic [511:0] chunk, input int c);
    return c == 0 ? chunk[127:64] : chunk[63:0];
  endfunction

  // ------------------------------------------------------------------------
  // Expected flits
  // ------------------------------------------------------------------------

  task automatic push(input logic [1:0] v, input logic [2047:0] flit);
    int slot;

    if (count[v] == SLOTS) begin
      fail($sformatf("more than %0d flits of channel %0d outstanding", SLOTS, v));
      return;
    end

    slot                = (head[v] + count[v]) % SLOTS;
    queue_flit[v][slot] = flit;
    queue_lose[v][slot] = disturb;
    count[v]++;
    if (!disturb) begin
      firm[v]++;
      check_credit_bounds();
    end
  endtask

  task automatic pop(input logic [1:0] v);
    if (!queue_lose[v][head[v]]) begin
      firm[v]--;
    end
    head[v] = (head[v] + 1) % SLOTS;
    count[v]--;
  endtask

  // One reserved credit a channel and 12 shared, so 16 flits at most
  task automatic check_credit_bounds();
    int shared_used;
    int total;

    shared_used = 0;
    total       = 0;
    for (int v = 0; v < 4; v++) begin
      total += firm[v];
      if (firm[v] > 1) begin
        shared_used += firm[v] - 1;
      end
    end
    if (shared_used > 12 || total > 16) begin
      fail($sformatf("credits exceeded: %0d %0d %0d %0d flits outstanding", firm[0], firm[1], firm[2], firm[3]));
    end
  endtask

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  always @(negedge clk_link) begin : offer
    if (scramble) begin
      fab_rx_ready = 4'($urandom);
    end else begin
      for (int v = 0; v < 4; v++) begin
        fab_rx_ready[v] = !blocked[v] && (!stall || ($urandom % 100) < ready_percent);
      end
      if (in_flit) begin
        fab_rx_ready[current_vc] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Arrival times at the PHY input
  // ------------------------------------------------------------------------

  always @(posedge clk_link) begin : arrive
    if (phy_rx_valid && phy_rx_sof) begin
      rx_in_flit = 1;
      rx_beat    = 0;
      rx_is_data = phy_rx_data[1:0] == TYPE_DATA;
    end else if (phy_rx_valid && rx_in_flit) begin
      rx_beat++;
    end

    if (phy_rx_valid && rx_in_flit && rx_is_data) begin
      if (rx_beat[0] == 1'b0) begin
        rx_tag = rx_beat == 0 ? phy_rx_data[127:64] : phy_rx_data[63:0];
      end else begin
        arrival[rx_tag] = cycle;
      end
    end

    if (phy_rx_valid && rx_beat == 7) begin
      rx_in_flit = 0;
    end
  end

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  task automatic take_chunk();
    logic [511:0] chunk;
    logic [63:0]  tag;
    int           latency;
    bit           found;

    chunk = fab_rx_data;

    if (!chunk_good(chunk)) begin
      fail($sformatf("chunk with bad CRCs delivered on channel %0d", fab_rx_vc));
    end

    // First chunk picks the expected flit
    if (!in_flit) begin
      in_flit      = 1;
      unknown_flit = 0;
      chunk_index  = 0;
      current_vc   = fab_rx_vc;
      if (chunk[1:0] != TYPE_DATA || chunk[3:2] != fab_rx_vc) begin
        fail($sformatf("header %h delivered on channel %0d", chunk[63:0], fab_rx_vc));
      end
      found = 0;
      while (!found && count[current_vc] > 0) begin
        if (same(chunk, queue_flit[current_vc][head[current_vc]][511:0], 0)) begin
          found = 1;
        end else if (queue_lose[current_vc][head[current_vc]]) begin
          pop(current_vc);
          lost++;
        end else begin
          break;
        end
      end
      if (!found) begin
        unknown_flit = 1;
        fail($sformatf("flit %h on channel %0d is not the next expected (lost, duplicated or reordered)",
                       tag_of(chunk, 0), current_vc));
      end
    end else if (fab_rx_vc != current_vc) begin
      fail($sformatf("channel changed from %0d to %0d inside a flit", current_vc, fab_rx_vc));
    end

    if (in_flit && !unknown_flit && chunk_index > 0
        && !same(chunk, queue_flit[current_vc][head[current_vc]][512*chunk_index +: 512], chunk_index)) begin
      fail($sformatf("chunk %0d of flit %h on channel %0d differs", chunk_index,
                     tag_of(queue_flit[current_vc][head[current_vc]][511:0], 0), current_vc));
      unknown_flit = 1;
    end

    if (fab_rx_last != (chunk_index == 3)) begin
      fail($sformatf("last is %0d on chunk %0d", fab_rx_last, chunk_index));
    end

    // Latency from the chunk's last beat at the PHY input
    tag = tag_of(chunk, chunk_index);
    if (arrival.exists(tag)) begin
      latency = int'(cycle - arrival[tag]);
      arrival.delete(tag);
      if (latency_on && latency > max_latency) begin
        max_latency = latency;
      end
    end

    chunk_index++;
    if (chunk_index == 4 || fab_rx_last) begin
      if (!unknown_flit && chunk_index == 4) begin
        pop(current_vc);
        delivered++;
      end
      in_flit = 0;
    end
  endtask

  always @(posedge clk_link) begin : score
    if (commit) begin
      push(commit_vc, commit_flit);
    end

    // Every flit already sent may be lost once a reset disturbs the pair
    if (disturb && !last_disturb) begin
      for (int v = 0; v < 4; v++) begin
        for (int i = 0; i < count[v]; i++) begin
          queue_lose[v][(head[v] + i) % SLOTS] = 1;
        end
        firm[v] = 0;
      end
    end
    last_disturb = disturb;

    if (checking && !scramble) begin
      // Abort: one cycle after the taken chunks, or held through a reset
      if (fab_rx_abort) begin
        abort_run++;
        if (in_flit) begin
          in_flit = 0;
          aborts++;
        end else if (abort_run == 1) begin
          abort_alone = 1;
        end
        if (abort_run >= 3) begin
          abort_held = 1;
        end
        if (abort_run >= 3 && !reset_window) begin
          fail("abort held with no reset of the port");
        end
        if (abort_run >= 3 && fab_rx_valid) begin
          fail("valid in reset");
        end
      end else begin
        if (abort_run == 1 && abort_alone && abort_held) begin
          fail("abort with no flit in progress");
        end
        abort_run   = 0;
        abort_alone = 0;
      end

      if (fab_rx_valid && fab_rx_ready[fab_rx_vc] && rst_link_n) begin
        take_chunk();
      end
    end
    outstanding = firm[0] + firm[1] + firm[2] + firm[3];
    held        = firm;
    partial     = in_flit;
  end

endmodule
