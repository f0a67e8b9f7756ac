// ===========================================================================
// port_scoreboard.sv  Checks of the port at its pins
// ===========================================================================

module port_scoreboard
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  input  logic         rst_n,
  input  logic [1:0]   pwr_state,
  input  logic [3:0]   pwr_epoch,

  input  logic [255:0] phy_tx_data,
  input  logic         phy_tx_valid,
  input  logic         phy_tx_sof,
  input  logic [255:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_sof,

  input  logic [511:0] fab_tx_data,
  input  logic         fab_tx_valid,
  input  logic [3:0]   fab_tx_ready,
  input  logic [1:0]   fab_tx_vc,
  input  logic         fab_tx_last,
  input  logic [511:0] fab_rx_data,
  input  logic         fab_rx_valid,
  input  logic [3:0]   fab_rx_ready,
  input  logic [1:0]   fab_rx_vc,
  input  logic         fab_rx_last,
  input  logic         fab_rx_abort,

  input  logic         cfg_req,
  input  logic         cfg_ack,
  input  logic [11:0]  cfg_replay_timeout,
  input  logic         sts_link_up,
  input  logic [15:0]  sts_crc_err_gray,
  input  logic [15:0]  sts_nak_gray,
  input  logic [15:0]  sts_replay_gray,
  input  logic [7:0]   scan_out,

  input  logic         restart_ok,
  input  logic         stats_clear,
  input  logic         final_check,

  output int unsigned  errors,
  output longint       cycle,
  output int unsigned  pending,
  output longint       tx_data_beats,
  output longint       rx_data_beats,
  output longint       tx_vc_beats [4],
  output longint       delivered_vc [4],
  output longint       last_delivery [4],
  output int unsigned  link_ups,
  output int unsigned  aborts,
  output int unsigned  rx_latency_max,
  output int unsigned  replay_latency_max,
  output int unsigned  replay_starts,
  output longint       last_replay_start,
  output longint       last_ack_progress,
  output int unsigned  credit_flits,
  output int unsigned  credit_gap_min,
  output int unsigned  credit_gap_max,
  output int unsigned  data_flits,
  output int unsigned  init_flits,
  output int unsigned  echo_flits,
  output int unsigned  crc_err_count,
  output int unsigned  nak_count,
  output int unsigned  replay_count,
  output int unsigned  nak_starts
);

  localparam int REPORT_LIMIT = 30;

  // Receive latency with the fabric ready
  localparam int RX_LATENCY_LIMIT = 13;

  // Link up after an init flit echoing the port, counted from the flit's last beat, because the
  // port acts on an init flit only once all four chunks are judged good (Interface 5.9.9). A
  // chunk's verdict is registered three cycles after its last beat (Specification 2.3), the echo
  // is recorded a cycle later and the link comes up on the next, and the header path keeps four
  // spare cycles (Specification 2.5).
  localparam int HEADER_LIMIT     = 9;

  // Cycles after the scoreboard that the port acts on a received header
  localparam int HEADER_LAG       = 6;

  // The replay timer may start when the framer writes a flit, some cycles before it leaves
  localparam int TIMER_SLACK      = 16;

  // Bytes 52 to 59 of every chunk from the fabric source: id, then 3C, index, vc, tag
  localparam logic [7:0] TAG_BAD = 8'hBD;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // Reset and link
  int unsigned  reset_cycles = 0;
  logic         in_reset = 1'b0;
  logic         abort_in_reset = 1'b0;
  int unsigned  since_reset = 1000;
  logic [3:0]   session = 4'd0;
  logic [15:0]  partner_sessions = 16'd0;
  logic         partner_known = 1'b0;
  logic [3:0]   partner_session = 4'd0;
  longint       partner_cycle = 0;
  logic         own_echo_received = 1'b0;
  logic [7:0]   own_echo_history = 8'd0;
  logic         echo_init_sent = 1'b0;
  logic [3:0]   echo_sent_session = 4'd0;
  longint       echo_sent_cycle = -1;
  longint       echo_due = -1;
  longint       up_due = -1;
  logic         link_up_q = 1'b0;
  logic         link_seen_up = 1'b0;
  logic         up_since_reset = 1'b0;
  int unsigned  ready_while_down = 0;
  longint       early_flit_cycle = -1;
  logic         first_after_up = 1'b0;
  logic         cfg_ack_q = 1'b0;
  logic         cfg_req_q = 1'b0;
  int unsigned  up_cycles = 0;

  // Fabric transmit
  logic         ftx_in_flit = 1'b0;
  logic [1:0]   ftx_vc = 2'd0;
  int unsigned  ftx_chunks = 0;
  logic         ftx_discard = 1'b0;
  logic [511:0] ftx_held [4];
  logic [33:0]  taken_order [$];
  int unsigned  expected_ids [4][$];
  logic [511:0] sent_chunk [longint];
  logic [7:0]   seq_of_id [int unsigned];
  int unsigned  last_taken_id = 0;
  int unsigned  lossy_limit = 0;
  int unsigned  ready_gap [4] = '{default: 0};
  longint       link_down_cycle = -100;

  // PHY transmit
  int           ptx_beat = 8;
  logic         ptx_gap = 1'b0;
  logic [255:0] ptx_beats [8];
  logic [1:0]   ptx_type = 2'd0;
  int unsigned  ptx_id = 0;
  longint       ptx_sof_cycle = 0;
  logic [7:0]   next_new_seq = 8'd0;
  logic [7:0]   prev_data_seq = 8'd255;
  int unsigned  id_of_seq [256];
  logic [1:0]   nak_id_sent = 2'd0;
  longint       last_credit_sof = -1;
  longint       resend_window_start = 0;
  logic         nak_since_resend = 1'b0;

  // Credits, with the newest limits the port can know and the counts of both ends
  logic [7:0]   ack_seen = 8'd255;
  logic [7:0]   limit_seen [4];
  logic [7:0]   shared_limit_seen = 8'd12;
  logic [7:0]   used_reserved [4];
  logic [7:0]   used_shared = 8'd0;
  logic [7:0]   returned_reserved [4];
  logic [7:0]   returned_shared = 8'd0;
  logic [7:0]   limit_sent [4];
  logic [7:0]   shared_limit_sent = 8'd12;

  // PHY receive
  int           prx_beat = 8;
  logic [255:0] prx_beats [8];
  logic [1:0]   prx_type = 2'd0;
  logic         prx_good = 1'b0;
  longint       prx_sof_cycle = 0;
  logic [1:0]   nak_id_seen = 2'd0;
  longint       chunk_arrival [longint];
  logic         replay_wait = 1'b0;
  longint       replay_wait_since = 0;
  logic [7:0]   replay_from = 8'd0;

  // Fabric receive
  int unsigned  frx_chunks = 0;
  logic [1:0]   frx_vc = 2'd0;
  int unsigned  frx_id = 0;
  logic         frx_shared = 1'b0;
  logic         frx_offer_open = 1'b0;
  logic [514:0] frx_offer = '0;
  longint       frx_waiting_since = 0;

  // Status counters
  logic [15:0]  crc_err_bin = 16'd0;
  logic [15:0]  nak_bin = 16'd0;
  logic [15:0]  replay_bin = 16'd0;

  initial begin
    errors = 0;
    cycle = 0;
    pending = 0;
    tx_data_beats = 0;
    rx_data_beats = 0;
    link_ups = 0;
    aborts = 0;
    rx_latency_max = 0;
    replay_latency_max = 0;
    replay_starts = 0;
    last_replay_start = 0;
    last_ack_progress = 0;
    credit_flits = 0;
    credit_gap_min = 32'hFFFF_FFFF;
    credit_gap_max = 0;
    data_flits = 0;
    init_flits = 0;
    echo_flits = 0;
    crc_err_count = 0;
    nak_count = 0;
    replay_count = 0;
    nak_starts = 0;
    for (int vc = 0; vc < 4; vc++) begin
      tx_vc_beats[vc] = 0;
      delivered_vc[vc] = 0;
      last_delivery[vc] = 0;
      limit_seen[vc] = 8'd1;
      used_reserved[vc] = 8'd0;
      returned_reserved[vc] = 8'd0;
      limit_sent[vc] = 8'd1;
      ftx_held[vc] = '0;
    end
    for (int seq = 0; seq < 256; seq++) begin
      id_of_seq[seq] = 0;
    end
  end

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic longint chunk_key(int unsigned id, int unsigned index);
    return (longint'(id) << 3) | longint'(index);
  endfunction

  function automatic int unsigned chunk_id(logic [511:0] chunk);
    return chunk[8*52 +: 32];
  endfunction

  function automatic int unsigned chunk_index(logic [511:0] chunk);
    return int'(chunk[8*57 +: 8]);
  endfunction

  function automatic logic [511:0] payload_mask(int unsigned index);
    logic [511:0] mask;
    mask = '0;
    mask[8*60-1:0] = '1;
    if (index == 0) begin
      mask[63:0] = '0;
    end
    return mask;
  endfunction

  function automatic bit ahead(logic [7:0] count, logic [7:0] limit);
    logic [7:0] over;
    over = count - limit;
    return over != 8'd0 && over < 8'd128;
  endfunction

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic void clear_session();
    next_new_seq = 8'd0;
    prev_data_seq = 8'd255;
    ack_seen = 8'd255;
    shared_limit_seen = 8'd12;
    used_shared = 8'd0;
    returned_shared = 8'd0;
    shared_limit_sent = 8'd12;
    nak_id_seen = 2'd0;
    nak_id_sent = 2'd0;
    replay_wait = 1'b0;
    nak_since_resend = 1'b0;
    for (int vc = 0; vc < 4; vc++) begin
      limit_seen[vc] = 8'd1;
      used_reserved[vc] = 8'd0;
      returned_reserved[vc] = 8'd0;
      limit_sent[vc] = 8'd1;
    end
  endfunction

  // Everything in flight is lost in a partition reset
  function automatic void clear_all();
    clear_session();
    taken_order.delete();
    sent_chunk.delete();
    seq_of_id.delete();
    chunk_arrival.delete();
    for (int vc = 0; vc < 4; vc++) begin
      expected_ids[vc].delete();
    end
    ftx_in_flit = 1'b0;
    lossy_limit = 0;
    ready_gap = '{default: 0};
    link_down_cycle = -100;
    ptx_beat = 8;
    ptx_gap = 1'b0;
    prx_beat = 8;
    frx_chunks = 0;
    frx_offer_open = 1'b0;
    link_seen_up = 1'b0;
    up_since_reset = 1'b0;
    link_up_q = 1'b0;
    ready_while_down = 0;
    early_flit_cycle = -1;
    first_after_up = 1'b0;
    up_cycles = 0;
    last_credit_sof = -1;
  endfunction

  function automatic void count_pending();
    pending = 0;
    for (int vc = 0; vc < 4; vc++) begin
      foreach (expected_ids[vc][index]) begin
        if (expected_ids[vc][index] > lossy_limit) pending++;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Reset behaviour
  // ------------------------------------------------------------------------

  // Clocks are gated in OFF, so only reset cycles in another power state count
  function automatic void check_reset();
    in_reset = 1'b1;
    if (pwr_state != 2'd0) begin
      reset_cycles++;
    end
    partner_sessions = 16'd0;
    partner_known = 1'b0;
    own_echo_received = 1'b0;
    own_echo_history = 8'd0;
    echo_init_sent = 1'b0;
    echo_sent_cycle = -1;
    echo_due = -1;
    up_due = -1;
    session = pwr_epoch;

    // Outputs settle once the internal reset and the opened clock gates have acted
    if (reset_cycles >= 6) begin
      if (fab_tx_ready != 4'd0) fail($sformatf("fab_tx_ready %b in reset", fab_tx_ready));
      if (phy_tx_valid) fail("phy_tx_valid in reset");
      if (fab_rx_valid) fail("fab_rx_valid in reset");
      if (!fab_rx_abort) fail("fab_rx_abort low in reset");
      if (cfg_ack) fail("cfg_ack high in reset");
      if (sts_link_up) fail("sts_link_up high in reset");
      if (sts_crc_err_gray != 16'd0 || sts_nak_gray != 16'd0 || sts_replay_gray != 16'd0) begin
        fail("event counters not zero in reset");
      end
    end
    if (fab_rx_abort) begin
      abort_in_reset = 1'b1;
    end
    crc_err_bin = 16'd0;
    nak_bin = 16'd0;
    replay_bin = 16'd0;
    cfg_ack_q = 1'b0;
    cfg_req_q = cfg_req;
    clear_all();
  endfunction

  function automatic void leave_reset();
    if (in_reset) begin
      if (reset_cycles >= 6 && !abort_in_reset) fail("fab_rx_abort never seen during reset");
      in_reset = 1'b0;
      reset_cycles = 0;
      abort_in_reset = 1'b0;
      since_reset = 0;
    end else if (since_reset < 1000) begin
      since_reset++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------------

  function automatic void check_link();
    if (sts_link_up && !link_up_q) begin
      $display("cycle %0d: link up", cycle);

      // Up only after the recorded partner echoed the own session and an echoing init went out whole
      if (!own_echo_received && !own_echo_history[HEADER_LAG - 1]) begin
        fail($sformatf("link up without an init from partner session %0d echoing the own session", partner_session));
      end
      if (!echo_init_sent) echo_due = cycle + 2;
      up_due = -1;
      resend_window_start = cycle;
      link_ups++;
      link_seen_up = 1'b1;
      up_since_reset = 1'b1;
      clear_session();
      if (early_flit_cycle >= 0 && cycle - early_flit_cycle > 4) begin
        fail($sformatf("data or credit-only flit at cycle %0d before the link came up", early_flit_cycle));
      end
      early_flit_cycle = -1;
    end

    // A restart loses the flits not yet accepted, so anything taken so far may be missing later
    if (!sts_link_up && link_up_q) begin
      $display("cycle %0d: link down", cycle);
      if (!restart_ok) fail("link went down outside a reset");
      lossy_limit = last_taken_id;
      link_down_cycle = cycle;
      echo_init_sent = 1'b0;
      echo_due = -1;
      link_seen_up = 1'b0;
      first_after_up = 1'b0;
      up_cycles = 0;
      ready_while_down = 0;
    end
    link_up_q = sts_link_up;
    own_echo_history = {own_echo_history[6:0], own_echo_received};
    if (echo_due >= 0 && echo_init_sent) echo_due = -1;
    if (echo_due >= 0 && cycle > echo_due) begin
      fail("link up before a whole init echoing the partner was sent");
      echo_due = -1;
    end

    // Both halves of the handshake done, so the link comes up with the header
    if (up_due >= 0 && cycle >= up_due) begin
      fail($sformatf("link still down %0d cycles after the partner echoed an already echoing port", HEADER_LIMIT));
      up_due = -1;
    end

    // A credit-only flit follows the link coming up, before any data
    if (sts_link_up && !first_after_up) begin
      up_cycles++;
      if (up_cycles == 32) fail("no credit-only flit within 32 cycles of the link coming up");
    end

    // scan_out is not judged here: the RTL ties it low, and in the stitched
    // netlist it is the end of each chain. The scan shift simulation checks
    // the chains.

    // The acknowledge toggles only to answer a request
    if (since_reset > 0 && cfg_ack != cfg_ack_q && cfg_req_q == cfg_ack_q) begin
      fail("cfg_ack toggled with no request pending");
    end
    cfg_ack_q = cfg_ack;
    cfg_req_q = cfg_req;

    // Nothing is taken or delivered before the link is up
    if (since_reset < 8 && fab_tx_ready != 4'd0) begin
      fail($sformatf("fab_tx_ready %b %0d cycles after reset", fab_tx_ready, since_reset));
    end
    if (!link_seen_up) begin
      if (fab_tx_ready != 4'd0 && !ftx_in_flit) begin
        ready_while_down++;
        if (ready_while_down == 3) fail("fab_tx_ready raised while the link is not up");
      end
      if (fab_rx_valid && !up_since_reset) fail("fab_rx_valid before the link came up");
      if (early_flit_cycle >= 0 && cycle - early_flit_cycle > 4) begin
        fail("data or credit-only flit sent while the link is not up");
        early_flit_cycle = -1;
      end
    end

    if (pwr_state == 2'd3) begin
      if (phy_tx_valid || fab_rx_valid || fab_tx_ready != 4'd0 || sts_link_up) begin
        fail("port not idle in BIST");
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Fabric transmit
  // ------------------------------------------------------------------------

  // Reserved and shared credits of a channel by the newest limits, less its flits in the port
  function automatic int credits_left(logic [1:0] vc);
    logic [7:0] reserved;
    logic [7:0] shared;
    int         count;
    reserved = limit_seen[vc] - used_reserved[vc];
    shared = shared_limit_seen - used_shared;
    count = (reserved < 8'd128 ? int'(reserved) : 0) + (shared < 8'd128 ? int'(shared) : 0);
    foreach (taken_order[index]) begin
      if (taken_order[index][1:0] == vc && taken_order[index][33:2] > lossy_limit) count--;
    end
    return count;
  endfunction

  function automatic void watch_fabric_tx();
    logic take;
    int unsigned id;

    if (ftx_in_flit && (fab_tx_ready & ~(4'd1 << ftx_vc)) != 4'd0) begin
      fail($sformatf("fab_tx_ready %b inside a flit of channel %0d", fab_tx_ready, ftx_vc));
    end

    // At a boundary a ready channel has a credit left after the flits taken and not yet sent
    if (!ftx_in_flit && link_seen_up) begin
      for (int vc = 0; vc < 4; vc++) begin
        if (fab_tx_ready[vc] && credits_left(2'(vc)) < 1) begin
          fail($sformatf("fab_tx_ready[%0d] with no credit left for the channel", vc));
        end
      end
    end

    take = fab_tx_valid && fab_tx_ready[fab_tx_vc];

    // A ready channel passed over at a boundary is ready again within two cycles
    for (int vc = 0; vc < 4; vc++) begin
      if (fab_tx_ready[vc] || ftx_in_flit || !link_seen_up) begin
        ready_gap[vc] = 0;
      end else if (ready_gap[vc] > 0) begin
        ready_gap[vc]++;
        if (ready_gap[vc] == 3) fail($sformatf("fab_tx_ready[%0d] withheld two cycles after an offer not taken", vc));
      end
      if (fab_tx_ready[vc] && !ftx_in_flit && link_seen_up && !take) ready_gap[vc] = 1;
    end

    if (!take) return;

    if (!ftx_in_flit) begin
      ftx_in_flit = 1'b1;
      ftx_vc = fab_tx_vc;
      ftx_chunks = 0;
      ftx_discard = 1'b0;
    end
    if (ftx_chunks < 4) begin
      ftx_held[ftx_chunks] = fab_tx_data;
    end
    last_taken_id = chunk_id(fab_tx_data);
    ftx_chunks++;

    if (fab_tx_last) begin
      if (ftx_chunks == 4 && !ftx_discard) begin
        id = chunk_id(ftx_held[0]);
        for (int index = 0; index < 4; index++) begin
          sent_chunk[chunk_key(id, index)] = ftx_held[index];
        end
        taken_order.push_back({id, ftx_vc});
        expected_ids[ftx_vc].push_back(id);
      end
      ftx_in_flit = 1'b0;
    end else if (ftx_chunks == 4) begin
      ftx_discard = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // PHY transmit
  // ------------------------------------------------------------------------

  function automatic void tx_header(logic [511:0] chunk);
    logic [63:0] header;
    logic [7:0]  seq;
    logic [1:0]  vc;
    logic [33:0] next;
    int unsigned id;

    header = chunk[63:0];
    if (((crc_pair(chunk & ~{448'd0, REFRESHABLE}, 16'hFFFF)) ^ refresh_patch(header)) != carried_crc(chunk)) begin
      fail("chunk 0 CRC on phy_tx is not the base CRC patched for the refreshed fields");
    end

    // Flits that started before a restart took the link down are let through
    if (!link_seen_up && hdr_type(header) != TYPE_INIT && early_flit_cycle < 0 && ptx_sof_cycle > link_down_cycle + 2) begin
      early_flit_cycle = ptx_sof_cycle;
    end
    if (hdr_type(header) != TYPE_INIT && !first_after_up && ptx_sof_cycle > link_down_cycle + 2) begin
      if (hdr_type(header) != TYPE_CREDIT) fail("first flit after the link came up is not credit-only");
      first_after_up = 1'b1;
    end

    case (hdr_type(header))
      TYPE_INIT: begin
        init_flits++;
        if (init_echo_valid(header)) echo_flits++;
        if (!init_format_ok(header)) fail($sformatf("malformed init header %h", header));
        if (init_session(header) != session) begin
          fail($sformatf("init session %0d, pwr_epoch at reset end was %0d", init_session(header), session));
        end
        if (init_echo_valid(header) && !partner_sessions[init_echo(header)]) begin
          fail($sformatf("init echoes session %0d, never received in an init flit", init_echo(header)));
        end
        if (chunk[8*60-1:64] != '0) fail("init flit with payload");
      end

      TYPE_CREDIT: begin
        if ({header[15:8], header[4:2]} != 11'd0) begin
          fail($sformatf("credit-only header with vc, shared or seq set: %h", header));
        end
        if (chunk[8*60-1:64] != '0) fail("credit-only flit with payload");
        if (last_credit_sof >= 0) begin
          if (int'(ptx_sof_cycle - last_credit_sof) < credit_gap_min) credit_gap_min = int'(ptx_sof_cycle - last_credit_sof);
          if (int'(ptx_sof_cycle - last_credit_sof) > credit_gap_max) credit_gap_max = int'(ptx_sof_cycle - last_credit_sof);
        end
        last_credit_sof = ptx_sof_cycle;
        credit_flits++;
      end

      TYPE_DATA: begin
        seq = hdr_seq(header);
        vc = hdr_vc(header);
        id = chunk_id(chunk);
        ptx_id = id;
        data_flits++;
        if (!sent_chunk.exists(chunk_key(id, 0))) begin
          fail($sformatf("data flit seq %0d carries payload id %0d never taken from the fabric", seq, id));
        end else if ((chunk & payload_mask(0)) != (sent_chunk[chunk_key(id, 0)] & payload_mask(0))) begin
          fail($sformatf("data flit seq %0d chunk 0 payload differs from the fabric's", seq));
        end

        if (seq == next_new_seq) begin

          // A first transmission is the next flit taken, within the window and its credits
          while (taken_order.size() > 0 && taken_order[0][33:2] <= lossy_limit && taken_order[0][33:2] != id) begin
            void'(taken_order.pop_front());
          end
          if (taken_order.size() == 0) begin
            fail($sformatf("new data flit seq %0d with no flit taken", seq));
          end else begin
            next = taken_order.pop_front();
            if (next[33:2] != id || next[1:0] != vc) begin
              fail($sformatf("new data flit seq %0d is id %0d vc %0d, the fabric gave id %0d vc %0d next",
                             seq, id, vc, next[33:2], next[1:0]));
            end
          end
          if (8'(seq - ack_seen) > 8'd16) begin
            fail($sformatf("seq %0d sent with ack %0d: more than 16 flits outstanding", seq, ack_seen));
          end
          if (hdr_shared(header)) begin
            used_shared++;
            if (ahead(used_shared, shared_limit_seen)) begin
              fail($sformatf("shared credit %0d used beyond limit %0d", used_shared, shared_limit_seen));
            end
          end else begin
            used_reserved[vc]++;
            if (ahead(used_reserved[vc], limit_seen[vc])) begin
              fail($sformatf("channel %0d credit %0d used beyond limit %0d", vc, used_reserved[vc], limit_seen[vc]));
            end
          end
          id_of_seq[seq] = id;
          seq_of_id[id] = seq;
          next_new_seq++;
        end else begin

          // A replay repeats an unacknowledged flit unchanged
          if (8'(next_new_seq - seq) > 8'd16) begin
            fail($sformatf("data flit seq %0d is neither new (%0d) nor unacknowledged", seq, next_new_seq));
          end else if (id_of_seq[seq] != id) begin
            fail($sformatf("replayed seq %0d carries id %0d, first sent with id %0d", seq, id, id_of_seq[seq]));
          end
        end
      end

      default: fail($sformatf("flit type 3 sent: %h", header));
    endcase

    // Grants never exceed the buffer, so a limit stays within its initial value plus credits returned
    if (hdr_type(header) == TYPE_DATA || hdr_type(header) == TYPE_CREDIT) begin
      for (int index = 0; index < 4; index++) begin
        if (ahead(hdr_limit(header, index), 8'(returned_reserved[index] + 8'd1))) begin
          fail($sformatf("channel %0d limit %0d sent with %0d reserved credits returned",
                         index, hdr_limit(header, index), returned_reserved[index]));
        end
        limit_sent[index] = hdr_limit(header, index);
      end
      if (ahead(hdr_shared_limit(header), 8'(returned_shared + 8'd12))) begin
        fail($sformatf("shared limit %0d sent with %0d shared credits returned",
                       hdr_shared_limit(header), returned_shared));
      end
      shared_limit_sent = hdr_shared_limit(header);
      if (hdr_nak(header) && hdr_nak_id(header) != nak_id_sent) begin
        nak_starts += 32'(2'(hdr_nak_id(header) - nak_id_sent));
        nak_id_sent = hdr_nak_id(header);
      end
    end
  endfunction

  // A flit is sent again only after a new nak, or after the replay timeout without acknowledge progress
  function automatic void check_resend(logic [7:0] seq);
    logic [7:0] behind;
    int         limit;
    behind = 8'(prev_data_seq + 8'd1) - seq;
    if (behind == 8'd0 || behind > 8'd16) return;
    limit = cfg_replay_timeout == 12'd0 ? 4095 : int'(cfg_replay_timeout);
    if (!nak_since_resend && cycle - resend_window_start < longint'(limit - TIMER_SLACK)) begin
      fail($sformatf("seq %0d sent again with no new nak, %0d cycles into a replay timeout of %0d",
                     seq, cycle - resend_window_start, limit));
    end
    resend_window_start = cycle;
    nak_since_resend = 1'b0;
  endfunction

  function automatic void watch_phy_tx();
    logic [511:0] chunk;
    logic [63:0]  header;
    int           index;

    if (!phy_tx_valid) begin
      if (ptx_beat > 0 && ptx_beat < 8) begin
        ptx_gap = 1'b1;
      end
      return;
    end

    if (phy_tx_sof) begin
      ptx_beat = 0;
      ptx_gap = 1'b0;
      ptx_sof_cycle = cycle;
      header = phy_tx_data[63:0];
      ptx_type = hdr_type(header);

      // Replay start, measured to the flit after the acknowledged one once a new nak is in
      if (ptx_type == TYPE_DATA) begin
        if (hdr_seq(header) != 8'(prev_data_seq + 8'd1) && link_seen_up) begin
          replay_starts++;
          last_replay_start = cycle;
          check_resend(hdr_seq(header));
        end else if (hdr_seq(header) == next_new_seq && 8'(hdr_seq(header) - 8'd1) == ack_seen) begin
          if (cycle > resend_window_start) resend_window_start = cycle;
        end
        if (replay_wait && hdr_seq(header) == replay_from) begin
          if (int'(cycle - replay_wait_since) > replay_latency_max) begin
            replay_latency_max = int'(cycle - replay_wait_since);
          end
          replay_wait = 1'b0;
        end
        prev_data_seq = hdr_seq(header);
      end
    end else if (ptx_beat >= 8) begin
      fail("phy_tx beat outside a flit");
      return;
    end else if (ptx_gap) begin
      fail("idle cycle between beats of a transmitted flit");
      ptx_gap = 1'b0;
    end

    ptx_beats[ptx_beat] = phy_tx_data;
    if (ptx_type == TYPE_INIT && ptx_beat == 7 && init_echo_valid(ptx_beats[0][63:0])) begin
      echo_init_sent = 1'b1;
      echo_sent_session = init_echo(ptx_beats[0][63:0]);
      echo_sent_cycle = cycle;
    end
    if (ptx_type == TYPE_DATA) begin
      tx_data_beats++;
      tx_vc_beats[hdr_vc(ptx_beats[0][63:0])]++;
    end
    ptx_beat++;

    if (ptx_beat % 2 == 0) begin
      index = ptx_beat / 2 - 1;
      chunk = {ptx_beats[ptx_beat - 1], ptx_beats[ptx_beat - 2]};
      if (!chunk_good(chunk)) begin
        fail($sformatf("bad CRC on phy_tx chunk %0d of flit type %0d", index, ptx_type));
      end
      if (index == 0) begin
        tx_header(chunk);
      end else if (ptx_type == TYPE_DATA) begin
        if (!sent_chunk.exists(chunk_key(ptx_id, index))) begin
          fail($sformatf("phy_tx chunk %0d of id %0d was never taken", index, ptx_id));
        end else if ((chunk & payload_mask(index)) != (sent_chunk[chunk_key(ptx_id, index)] & payload_mask(index))) begin
          fail($sformatf("phy_tx chunk %0d of id %0d differs from the fabric's", index, ptx_id));
        end
      end else if ((chunk & payload_mask(index)) != '0) begin
        fail($sformatf("payload in chunk %0d of a flit of type %0d", index, ptx_type));
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // PHY receive
  // ------------------------------------------------------------------------

  // A new partner session starts the handshake over, and so does any init while up but a repeat.
  // The echo of the own session counts from the init that recorded the partner. Only an init flit
  // with all four chunks good counts.
  function automatic void watch_init(logic [63:0] header);
    logic echo_own;
    echo_own = init_echo_valid(header) && init_echo(header) == session;
    partner_sessions[init_session(header)] = 1'b1;
    if (!partner_known || init_session(header) != partner_session || (link_up_q && !echo_own)) begin
      partner_known = 1'b1;
      partner_session = init_session(header);
      partner_cycle = cycle;
      own_echo_received = echo_own;
    end else if (echo_own) begin

      // An init echoing this partner went out whole after the port recorded the partner. Its
      // last beat leaves three cycles after the port counts it.
      if (!own_echo_received && !link_up_q && echo_sent_session == partner_session
          && echo_sent_cycle > partner_cycle + HEADER_LAG + 3
          && echo_sent_cycle > link_down_cycle + HEADER_LAG + 3) begin
        up_due = cycle + HEADER_LIMIT;
      end
      own_echo_received = 1'b1;
    end
  endfunction

  function automatic void watch_phy_rx();
    logic [511:0] chunk;
    logic [63:0]  header;
    int           index;

    if (replay_wait && cycle - replay_wait_since > 64) begin
      fail($sformatf("no replay from seq %0d within 64 cycles of a new nak", replay_from));
      replay_wait = 1'b0;
    end

    if (!phy_rx_valid) return;

    if (phy_rx_sof) begin
      prx_beat = 0;
      prx_sof_cycle = cycle;
      prx_type = hdr_type(phy_rx_data[63:0]);
      prx_good = 1'b1;
    end else if (prx_beat >= 8) begin
      return;
    end

    if (prx_type == TYPE_DATA) begin
      rx_data_beats++;
    end
    prx_beats[prx_beat] = phy_rx_data;
    prx_beat++;
    if (prx_beat % 2 != 0) return;

    index = prx_beat / 2 - 1;
    chunk = {prx_beats[prx_beat - 1], prx_beats[prx_beat - 2]};
    if (!chunk_good(chunk)) begin
      prx_good = 1'b0;
      return;
    end

    if (prx_type == TYPE_DATA) begin
      chunk_arrival[chunk_key(chunk_id(chunk), index)] = cycle;
    end
    if (prx_type == TYPE_INIT && index == 3 && prx_good) begin
      watch_init(prx_beats[0][63:0]);
    end

    // Fields the port applies from every good chunk 0 once the link is up
    if (index == 0 && link_up_q && (prx_type == TYPE_DATA || prx_type == TYPE_CREDIT)) begin
      header = chunk[63:0];
      if (hdr_ack(header) != ack_seen) begin
        ack_seen = hdr_ack(header);
        last_ack_progress = cycle;
        resend_window_start = cycle;
      end
      for (int vc = 0; vc < 4; vc++) begin
        limit_seen[vc] = hdr_limit(header, vc);
      end
      shared_limit_seen = hdr_shared_limit(header);
      if (hdr_nak(header) && hdr_nak_id(header) != nak_id_seen) begin
        nak_id_seen = hdr_nak_id(header);
        nak_since_resend = 1'b1;
        if (8'(hdr_ack(header) + 8'd1) != next_new_seq) begin
          replay_wait = 1'b1;
          replay_wait_since = prx_sof_cycle;
          replay_from = 8'(hdr_ack(header) + 8'd1);
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Fabric receive
  // ------------------------------------------------------------------------

  function automatic void watch_fabric_rx();
    logic        take;
    int unsigned id;
    int unsigned index;
    logic [63:0] header;
    longint      key;

    // An untaken offer inside a flit stays as it was
    if (frx_offer_open && !fab_rx_abort) begin
      if (!fab_rx_valid || {fab_rx_data, fab_rx_vc, fab_rx_last} != frx_offer) begin
        fail("fab_rx offer inside a flit withdrawn or changed before it was taken");
      end
    end

    // The data path is held in reset through BIST, so its abort stays up there
    if (fab_rx_abort && since_reset > 2 && pwr_state != 2'd3) begin
      if (frx_chunks == 0) begin
        fail("fab_rx_abort with no flit in progress");
      end
      aborts++;
      frx_chunks = 0;
    end

    // Inside a flit the port waits only on the fabric
    if (frx_chunks > 0 && !fab_rx_ready[frx_vc]) begin
      frx_waiting_since = cycle;
    end

    take = fab_rx_valid && fab_rx_ready[fab_rx_vc];
    frx_offer_open = fab_rx_valid && !take && frx_chunks > 0;
    frx_offer = {fab_rx_data, fab_rx_vc, fab_rx_last};
    if (!take) return;

    id = chunk_id(fab_rx_data);
    index = chunk_index(fab_rx_data);
    if (fab_rx_data[8*59 +: 8] == TAG_BAD) begin
      fail($sformatf("chunk of discarded fabric flit id %0d delivered", id));
    end

    // A flit starts with the oldest expected on its channel
    if (frx_chunks == 0) begin
      frx_vc = fab_rx_vc;
      frx_id = id;
      while (expected_ids[fab_rx_vc].size() > 0 && expected_ids[fab_rx_vc][0] <= lossy_limit
             && expected_ids[fab_rx_vc][0] != id) begin
        void'(expected_ids[fab_rx_vc].pop_front());
      end
      if (expected_ids[fab_rx_vc].size() == 0) begin
        fail($sformatf("flit id %0d delivered on channel %0d with none expected", id, fab_rx_vc));
      end else if (expected_ids[fab_rx_vc][0] != id) begin
        fail($sformatf("flit id %0d delivered on channel %0d, expected id %0d", id, fab_rx_vc,
                       expected_ids[fab_rx_vc][0]));
      end
    end else if (fab_rx_vc != frx_vc || id != frx_id) begin
      fail($sformatf("chunk of id %0d channel %0d inside flit id %0d channel %0d", id, fab_rx_vc, frx_id, frx_vc));
    end

    if (index != frx_chunks) fail($sformatf("chunk %0d of id %0d delivered in position %0d", index, id, frx_chunks));
    if (fab_rx_last != (frx_chunks == 3)) fail($sformatf("fab_rx_last %0d on chunk position %0d", fab_rx_last, frx_chunks));
    if (!chunk_good(fab_rx_data)) fail($sformatf("chunk %0d of id %0d delivered with bad CRCs", frx_chunks, id));

    key = chunk_key(id, frx_chunks);
    if (!sent_chunk.exists(key)) begin
      fail($sformatf("chunk %0d of id %0d delivered but never taken", frx_chunks, id));
    end else if ((fab_rx_data & payload_mask(frx_chunks)) != (sent_chunk[key] & payload_mask(frx_chunks))) begin
      fail($sformatf("chunk %0d of id %0d delivered with wrong payload", frx_chunks, id));
    end

    if (frx_chunks == 0) begin
      header = fab_rx_data[63:0];
      frx_shared = hdr_shared(header);
      if (hdr_type(header) != TYPE_DATA || hdr_vc(header) != fab_rx_vc) begin
        fail($sformatf("delivered header %h on channel %0d", header, fab_rx_vc));
      end
      if (seq_of_id.exists(id) && hdr_seq(header) != seq_of_id[id]) begin
        fail($sformatf("delivered id %0d with seq %0d, sent as seq %0d", id, hdr_seq(header), seq_of_id[id]));
      end
    end

    if (chunk_arrival.exists(key)) begin
      if (int'(cycle - chunk_arrival[key]) > rx_latency_max) begin
        rx_latency_max = int'(cycle - chunk_arrival[key]);
      end

      // A later chunk leaves as soon as it is judged, without waiting for the rest of the flit
      if (frx_chunks > 0 && chunk_arrival[key] > frx_waiting_since) begin
        frx_waiting_since = chunk_arrival[key];
      end
      if (frx_chunks > 0 && cycle - frx_waiting_since > RX_LATENCY_LIMIT) begin
        fail($sformatf("chunk %0d of id %0d reached the fabric %0d cycles after its last beat and the previous chunk",
                       frx_chunks, id, cycle - frx_waiting_since));
      end
    end
    frx_waiting_since = cycle;

    frx_chunks++;
    if (frx_chunks == 4) begin
      if (expected_ids[fab_rx_vc].size() > 0 && expected_ids[fab_rx_vc][0] == id) begin
        void'(expected_ids[fab_rx_vc].pop_front());
      end
      delivered_vc[fab_rx_vc]++;
      last_delivery[fab_rx_vc] = cycle;
      if (frx_shared) begin
        returned_shared++;
      end else begin
        returned_reserved[fab_rx_vc]++;
      end
      frx_chunks = 0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------------

  function automatic void watch_counters();
    logic [15:0] value;

    value = gray_to_binary(sts_crc_err_gray);
    if (value != crc_err_bin && value != 16'(crc_err_bin + 16'd1)) fail($sformatf("crc_err counter jumped from %0d to %0d", crc_err_bin, value));
    crc_err_bin = value;
    value = gray_to_binary(sts_nak_gray);
    if (value != nak_bin && value != 16'(nak_bin + 16'd1)) fail($sformatf("nak counter jumped from %0d to %0d", nak_bin, value));
    nak_bin = value;
    value = gray_to_binary(sts_replay_gray);
    if (value != replay_bin && value != 16'(replay_bin + 16'd1)) fail($sformatf("replay counter jumped from %0d to %0d", replay_bin, value));
    replay_bin = value;
    crc_err_count = 32'(crc_err_bin);
    nak_count = 32'(nak_bin);
    replay_count = 32'(replay_bin);
  endfunction

  // ------------------------------------------------------------------------
  // Drained state
  // ------------------------------------------------------------------------

  function automatic void check_drained();
    for (int vc = 0; vc < 4; vc++) begin
      while (expected_ids[vc].size() > 0 && expected_ids[vc][0] <= lossy_limit) begin
        void'(expected_ids[vc].pop_front());
      end
    end
    while (taken_order.size() > 0 && taken_order[0][33:2] <= lossy_limit) begin
      void'(taken_order.pop_front());
    end
    count_pending();
    if (pending != 0) fail($sformatf("%0d flits taken but never delivered", pending));
    if (taken_order.size() != 0) fail($sformatf("%0d flits taken but never sent", taken_order.size()));
    for (int vc = 0; vc < 4; vc++) begin
      if (used_reserved[vc] != returned_reserved[vc]) begin
        fail($sformatf("channel %0d: %0d reserved credits used, %0d returned", vc, used_reserved[vc], returned_reserved[vc]));
      end
      if (limit_sent[vc] != 8'(returned_reserved[vc] + 8'd1)) begin
        fail($sformatf("channel %0d limit %0d last sent, %0d credits returned", vc, limit_sent[vc], returned_reserved[vc]));
      end
    end
    if (used_shared != returned_shared) fail($sformatf("%0d shared credits used, %0d returned", used_shared, returned_shared));
    if (shared_limit_sent != 8'(returned_shared + 8'd12)) begin
      fail($sformatf("shared limit %0d last sent, %0d shared credits returned", shared_limit_sent, returned_shared));
    end

    // Every credit back and nothing in flight, so every channel is ready
    if (link_seen_up && !ftx_in_flit && !fab_tx_valid && fab_tx_ready != 4'hF) begin
      fail($sformatf("fab_tx_ready %b with every flit delivered and every credit back", fab_tx_ready));
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sampling at the clock edge
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    if (stats_clear) begin
      credit_flits = 0;
      credit_gap_min = 32'hFFFF_FFFF;
      credit_gap_max = 0;
      data_flits = 0;
      init_flits = 0;
      echo_flits = 0;
      last_credit_sof = -1;
    end

    if (active) begin
      if (!rst_n) begin
        check_reset();
      end else begin
        leave_reset();
        check_link();
        watch_counters();
        watch_fabric_tx();
        watch_phy_tx();
        watch_phy_rx();
        watch_fabric_rx();
        if (final_check) begin
          check_drained();
        end
      end
    end
    count_pending();
  end

endmodule
