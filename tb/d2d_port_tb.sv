// ===========================================================================
// d2d_port_tb.sv  Port partition bench on a PHY loop
// ===========================================================================

module d2d_port_tb;

  import bench_pkg::*;

  localparam int          LOOP_LATENCY   = 4;
  localparam int          RESET_CYCLES   = 16;
  localparam logic [1:0]  STATE_AUTO     = 2'd1;
  localparam logic [1:0]  STATE_ON       = 2'd2;
  localparam logic [1:0]  STATE_BIST     = 2'd3;
  localparam real         LINE_RATE_GBPS = 272.0;

  // Boundary cycles a channel with credit may wait for its turn
  localparam int          DECOY_WAIT     = 8;
  localparam int          SHUFFLE_WAIT   = 96;

  // ------------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------------

  real          period_ns = 0.941;
  string        test = "workload";
  int unsigned  seed = 1;
  longint       cycle_limit = 40000;
  int unsigned  random_state = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
  end

  // ------------------------------------------------------------------------
  // Clock and pins
  // ------------------------------------------------------------------------

  logic clk_link = 1'b0;

  // The high phase is cut to whole picoseconds so the two phases add up to the period
  initial begin
    real high_ns;
    #(period_ns);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_link = 1'b1;
      #(high_ns) clk_link = 1'b0;
    end
  end

  logic         rst_n = 1'b1;
  logic [1:0]   pwr_state = STATE_AUTO;
  logic [3:0]   pwr_epoch = 4'd0;
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_sof;
  logic [255:0] phy_rx_data;
  logic         phy_rx_valid;
  logic         phy_rx_sof;
  logic [511:0] fab_tx_data;
  logic         fab_tx_valid;
  logic [3:0]   fab_tx_ready;
  logic [1:0]   fab_tx_vc;
  logic         fab_tx_last;
  logic [511:0] fab_rx_data;
  logic         fab_rx_valid;
  logic [3:0]   fab_rx_ready;
  logic [1:0]   fab_rx_vc;
  logic         fab_rx_last;
  logic         fab_rx_abort;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic [11:0]  cfg_keepalive = 12'd256;
  logic [11:0]  cfg_replay_timeout = 12'd512;
  logic         sts_link_up;
  logic [15:0]  sts_crc_err_gray;
  logic [15:0]  sts_nak_gray;
  logic [15:0]  sts_replay_gray;
  logic         bist_done;
  logic         bist_pass;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  // Random PHY inputs before the first reset
  logic         scramble = 1'b0;
  logic [255:0] loop_data;
  logic         loop_valid;
  logic         loop_sof;
  logic [255:0] noise_data = '0;
  logic         noise_valid = 1'b0;
  logic         noise_sof = 1'b0;

  // Scripted far end in place of the loop
  logic         far_drive = 1'b0;
  logic [255:0] far_data = '0;
  logic         far_valid = 1'b0;
  logic         far_sof = 1'b0;

  assign phy_rx_data  = scramble ? noise_data  : far_drive ? far_data  : loop_data;
  assign phy_rx_valid = scramble ? noise_valid : far_drive ? far_valid : loop_valid;
  assign phy_rx_sof   = scramble ? noise_sof   : far_drive ? far_sof   : loop_sof;

  d2d_port dut (
    .clk_link           (clk_link),
    .rst_n              (rst_n),
    .pwr_state          (pwr_state),
    .pwr_epoch          (pwr_epoch),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_valid       (phy_tx_valid),
    .phy_tx_sof         (phy_tx_sof),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_sof         (phy_rx_sof),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_ready       (fab_tx_ready),
    .fab_tx_vc          (fab_tx_vc),
    .fab_tx_last        (fab_tx_last),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (fab_rx_ready),
    .fab_rx_vc          (fab_rx_vc),
    .fab_rx_last        (fab_rx_last),
    .fab_rx_abort       (fab_rx_abort),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_keepalive      (cfg_keepalive),
    .cfg_replay_timeout (cfg_replay_timeout),
    .sts_link_up        (sts_link_up),
    .sts_crc_err_gray   (sts_crc_err_gray),
    .sts_nak_gray       (sts_nak_gray),
    .sts_replay_gray    (sts_replay_gray),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ------------------------------------------------------------------------
  // Channel, fabric models and scoreboard
  // ------------------------------------------------------------------------

  int unsigned  channel_gaps = 0;
  logic         corrupt_arm = 1'b0;
  int unsigned  corrupt_chunk = 0;
  logic         corrupt_credit = 1'b0;
  logic         corrupt_init = 1'b0;
  logic         cut_arm = 1'b0;
  int unsigned  cut_beats = 4;
  logic         freeze_ack = 1'b0;
  logic         init_arm = 1'b0;
  logic [63:0]  init_header = 64'd0;
  logic [3:0]   partner = 4'hC;
  logic         partner_forget = 1'b0;
  logic         partner_deaf = 1'b0;
  logic         delay_arm = 1'b0;
  int unsigned  delay_cycles = 0;
  int unsigned  pause_percent = 0;
  int unsigned  pause_cycles = 16;
  logic         partner_silent = 1'b0;
  logic         lose_answer = 1'b0;
  logic         splice_arm = 1'b0;
  int unsigned  splice_length = 1;
  int unsigned  corrupted;
  int unsigned  cuts;
  int unsigned  inits;
  int unsigned  answers;
  int unsigned  losses;
  int unsigned  splices;
  int unsigned  splice_id;

  port_channel #(
    .LATENCY (LOOP_LATENCY)
  ) channel (
    .clk             (clk_link),
    .seed            (seed),
    .tx_data         (phy_tx_data),
    .tx_valid        (phy_tx_valid),
    .tx_sof          (phy_tx_sof),
    .rx_data         (loop_data),
    .rx_valid        (loop_valid),
    .rx_sof          (loop_sof),
    .gap_percent     (channel_gaps),
    .corrupt_arm     (corrupt_arm),
    .corrupt_chunk   (corrupt_chunk),
    .corrupt_credit  (corrupt_credit),
    .corrupt_init    (corrupt_init),
    .cut_arm         (cut_arm),
    .cut_beats       (cut_beats),
    .freeze_ack      (freeze_ack),
    .init_arm        (init_arm),
    .init_header     (init_header),
    .partner_session (partner),
    .partner_forget  (partner_forget),
    .partner_deaf    (partner_deaf),
    .delay_arm       (delay_arm),
    .delay_cycles    (delay_cycles),
    .pause_percent   (pause_percent),
    .pause_cycles    (pause_cycles),
    .silent          (partner_silent),
    .lose_answer     (lose_answer),
    .splice_arm      (splice_arm),
    .splice_length   (splice_length),
    .corrupted       (corrupted),
    .cuts            (cuts),
    .inits           (inits),
    .answers         (answers),
    .losses          (losses),
    .splices         (splices),
    .splice_id       (splice_id)
  );

  logic [3:0]   source_enable = 4'd0;
  logic         source_blind = 1'b0;
  logic [1:0]   source_blind_vc = 2'd0;
  logic         source_shuffle = 1'b0;
  logic         source_rotate = 1'b0;
  logic         source_decoy = 1'b0;
  logic [1:0]   source_decoy_vc = 2'd0;
  int unsigned  source_gaps = 0;
  int unsigned  source_malformed = 0;
  logic         source_garbage = 1'b0;
  int unsigned  taken_flits;

  port_fabric_source source (
    .clk               (clk_link),
    .seed              (seed),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_ready      (fab_tx_ready),
    .fab_tx_vc         (fab_tx_vc),
    .fab_tx_last       (fab_tx_last),
    .enable            (source_enable),
    .blind             (source_blind),
    .blind_vc          (source_blind_vc),
    .shuffle           (source_shuffle),
    .rotate            (source_rotate),
    .decoy             (source_decoy),
    .decoy_vc          (source_decoy_vc),
    .gap_percent       (source_gaps),
    .malformed_percent (source_malformed),
    .garbage           (source_garbage),
    .scramble          (scramble),
    .flush             (!rst_n),
    .taken_flits       (taken_flits)
  );

  logic [3:0]   sink_allow = 4'hF;
  int unsigned  sink_stalls = 0;
  int unsigned  sink_flit_stalls = 0;

  port_fabric_sink sink (
    .clk                (clk_link),
    .seed               (seed),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (fab_rx_ready),
    .fab_rx_vc          (fab_rx_vc),
    .fab_rx_last        (fab_rx_last),
    .fab_rx_abort       (fab_rx_abort),
    .allow              (sink_allow),
    .stall_percent      (sink_stalls),
    .flit_stall_percent (sink_flit_stalls),
    .scramble           (scramble)
  );

  logic         judge = 1'b0;
  logic         restart_ok = 1'b0;
  logic         stats_clear = 1'b0;
  logic         final_check = 1'b0;
  int unsigned  errors;
  longint       cycle;
  int unsigned  pending;
  longint       tx_data_beats;
  longint       rx_data_beats;
  longint       tx_vc_beats [4];
  longint       delivered_vc [4];
  longint       last_delivery [4];
  int unsigned  link_ups;
  int unsigned  aborts;
  int unsigned  rx_latency_max;
  int unsigned  replay_latency_max;
  int unsigned  replay_starts;
  longint       last_replay_start;
  longint       last_ack_progress;
  int unsigned  credit_flits;
  int unsigned  credit_gap_min;
  int unsigned  credit_gap_max;
  int unsigned  data_flits;
  int unsigned  init_flits;
  int unsigned  echo_flits;
  int unsigned  crc_err_count;
  int unsigned  nak_count;
  int unsigned  replay_count;
  int unsigned  nak_starts;

  port_scoreboard scoreboard (
    .clk                (clk_link),
    .active             (judge),
    .rst_n              (rst_n),
    .pwr_state          (pwr_state),
    .pwr_epoch          (pwr_epoch),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_valid       (phy_tx_valid),
    .phy_tx_sof         (phy_tx_sof),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_sof         (phy_rx_sof),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_ready       (fab_tx_ready),
    .fab_tx_vc          (fab_tx_vc),
    .fab_tx_last        (fab_tx_last),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (fab_rx_ready),
    .fab_rx_vc          (fab_rx_vc),
    .fab_rx_last        (fab_rx_last),
    .fab_rx_abort       (fab_rx_abort),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_replay_timeout (cfg_replay_timeout),
    .sts_link_up        (sts_link_up),
    .sts_crc_err_gray   (sts_crc_err_gray),
    .sts_nak_gray       (sts_nak_gray),
    .sts_replay_gray    (sts_replay_gray),
    .scan_out           (scan_out),
    .restart_ok         (restart_ok),
    .stats_clear        (stats_clear),
    .final_check        (final_check),
    .errors             (errors),
    .cycle              (cycle),
    .pending            (pending),
    .tx_data_beats      (tx_data_beats),
    .rx_data_beats      (rx_data_beats),
    .tx_vc_beats        (tx_vc_beats),
    .delivered_vc       (delivered_vc),
    .last_delivery      (last_delivery),
    .link_ups           (link_ups),
    .aborts             (aborts),
    .rx_latency_max     (rx_latency_max),
    .replay_latency_max (replay_latency_max),
    .replay_starts      (replay_starts),
    .last_replay_start  (last_replay_start),
    .last_ack_progress  (last_ack_progress),
    .credit_flits       (credit_flits),
    .credit_gap_min     (credit_gap_min),
    .credit_gap_max     (credit_gap_max),
    .data_flits         (data_flits),
    .init_flits         (init_flits),
    .echo_flits         (echo_flits),
    .crc_err_count      (crc_err_count),
    .nak_count          (nak_count),
    .replay_count       (replay_count),
    .nak_starts         (nak_starts)
  );

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  int unsigned  bench_errors = 0;

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  task automatic finish();
    if (errors + bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + bench_errors);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk_link) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, cycle_limit));
      finish();
    end
  end

  // ------------------------------------------------------------------------
  // Fabric transmit watch
  // ------------------------------------------------------------------------

  // Waits of ready channels at flit boundaries, chunks offered while the framer holds one,
  // and flits in progress across a link restart, all seen at the pins
  int unsigned  wait_bound = 0;
  int unsigned  wait_worst = 0;
  int unsigned  boundary_wait [4] = '{default: 0};
  logic [3:0]   boundary_ready = 4'd0;
  logic         watch_in_flit = 1'b0;
  logic [1:0]   watch_vc = 2'd0;
  int unsigned  since_take = 0;
  int unsigned  held_offers = 0;
  logic         watch_link_up = 1'b0;
  int unsigned  down_in_flit = 0;
  int unsigned  up_in_flit = 0;
  int unsigned  restart_takes = 0;

  always @(posedge clk_link) begin
    logic take;
    take = fab_tx_valid === 1'b1 && fab_tx_ready[fab_tx_vc] === 1'b1;

    if (!rst_n) begin
      watch_in_flit = 1'b0;
      since_take = 0;
      boundary_wait = '{default: 0};
    end else begin

      // A channel shown ready at one of two boundary cycles in a row has credit, and waits until taken
      if (!watch_in_flit) begin
        for (int vc = 0; vc < 4; vc++) begin
          if ((take && fab_tx_vc == 2'(vc)) || !source_enable[vc] || (source_decoy && source_decoy_vc == 2'(vc))
              || (!fab_tx_ready[vc] && !boundary_ready[vc])) begin
            boundary_wait[vc] = 0;
          end else begin
            boundary_wait[vc]++;
            if (boundary_wait[vc] > wait_worst) wait_worst = boundary_wait[vc];
            if (wait_bound != 0 && boundary_wait[vc] == wait_bound) begin
              fail($sformatf("channel %0d with credit not taken in %0d boundary cycles", vc, wait_bound));
            end
          end
        end
        boundary_ready = fab_tx_ready;
      end

      // Inside a flit, ready still low two cycles after a transfer means the framer held the chunk
      if (watch_in_flit && since_take == 1 && fab_tx_valid !== 1'b1) since_take = 0;
      if (since_take == 2 && fab_tx_ready[watch_vc] !== 1'b1 && sts_link_up === 1'b1) held_offers++;
      since_take = since_take == 0 || since_take == 2 ? 0 : since_take + 1;

      // The first cycle of link up is the restart cycle
      if (sts_link_up === 1'b1 && !watch_link_up) begin
        if (watch_in_flit) up_in_flit++;
        if (take) restart_takes++;
      end
      if (sts_link_up !== 1'b1 && watch_link_up && watch_in_flit) down_in_flit++;
      watch_link_up = sts_link_up === 1'b1;

      if (take) begin
        if (!watch_in_flit) begin
          watch_in_flit = 1'b1;
          watch_vc = fab_tx_vc;
        end
        if (fab_tx_last) begin
          watch_in_flit = 1'b0;
        end else begin
          since_take = 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Power control and configuration
  // ------------------------------------------------------------------------

  // Controls change a quarter period after the falling edge, clear of every sampling edge
  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk_link);
    #(period_ns / 4.0);
  endtask

  // Minimum-length partition reset with a new epoch, as power control gives it
  task automatic port_reset(logic [1:0] state);
    judge = 1'b1;
    rst_n = 1'b0;
    cfg_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    partner_forget = 1'b1;
    tick(RESET_CYCLES / 2);
    partner_forget = 1'b0;
    pwr_epoch = pwr_epoch + 4'd1;
    pwr_state = state;
    tick(RESET_CYCLES - RESET_CYCLES / 2);
    rst_n = 1'b1;
  endtask

  task automatic configure(logic [11:0] keepalive, logic [11:0] replay_timeout);
    int waited;
    cfg_keepalive = keepalive;
    cfg_replay_timeout = replay_timeout;
    cfg_req = !cfg_req;
    waited = 0;
    while (cfg_ack !== cfg_req && waited < 40) begin
      tick(1);
      waited++;
    end
    if (cfg_ack !== cfg_req) fail("configuration handshake not acknowledged within 40 cycles");
  endtask

  task automatic wait_link_up(int bound);
    int waited;
    waited = 0;
    while (sts_link_up !== 1'b1 && waited < bound) begin
      tick(1);
      waited++;
    end
    if (sts_link_up !== 1'b1) fail($sformatf("link not up within %0d cycles", bound));
  endtask

  task automatic bring_up(logic [1:0] state);
    port_reset(state);
    configure(cfg_keepalive, cfg_replay_timeout);
    wait_link_up(400);
  endtask

  // Stop the source, wait for every flit, then let the last credits go out
  task automatic drain(int bound);
    int waited;
    source_enable = 4'd0;
    source_blind = 1'b0;
    waited = 0;
    while ((pending != 0 || fab_rx_valid) && waited < bound) begin
      tick(1);
      waited++;
    end
    tick(128);
    final_check = 1'b1;
    tick(1);
    final_check = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Throughput
  // ------------------------------------------------------------------------

  function automatic real gbps(longint beats, longint cycles);
    return real'(beats) * 256.0 / (real'(cycles) * period_ns);
  endfunction

  task automatic measure_line_rate(longint cycles, output real rate);
    longint tx_start;
    longint rx_start;
    longint tx_beats;
    longint rx_beats;
    tx_start = tx_data_beats;
    rx_start = rx_data_beats;
    tick(cycles);
    tx_beats = tx_data_beats - tx_start;
    rx_beats = rx_data_beats - rx_start;
    rate = gbps(tx_beats < rx_beats ? tx_beats : rx_beats, cycles);
    $display("window of %0d cycles: %0d data beats sent, %0d received", cycles, tx_beats, rx_beats);
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic run_workload();
    real rate;
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    tick(300);
    measure_line_rate(2000, rate);
    drain(2000);
    if (rx_latency_max == 0) fail("no chunk latency measured");
    $display("FIGURE port_gbps %.2f", rate);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
  endtask

  task automatic inject(logic cut, int unsigned position);
    int unsigned count_before;
    int waited;
    count_before = cut ? cuts : corrupted;
    if (cut) begin
      cut_beats = position;
      cut_arm = 1'b1;
    end else begin
      corrupt_chunk = position;
      corrupt_arm = 1'b1;
    end
    tick(1);
    cut_arm = 1'b0;
    corrupt_arm = 1'b0;
    waited = 0;
    while ((cut ? cuts : corrupted) == count_before && waited < 400) begin
      tick(1);
      waited++;
    end
    if ((cut ? cuts : corrupted) == count_before) fail("channel fault never met a data flit");
    tick(160);
  endtask

  task automatic run_errors();
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    channel_gaps = 3;
    tick(200);

    // Each chunk position, fabric ready and then stalled
    for (int chunk = 0; chunk < 4; chunk++) begin
      inject(1'b0, chunk);
    end
    sink_stalls = 40;
    for (int chunk = 3; chunk >= 0; chunk--) begin
      inject(1'b0, chunk);
    end

    // Long stalls, so chunks wait at the output when their flit fails, also inside a flit
    sink_stalls = 85;
    sink_flit_stalls = 25;
    for (int chunk = 1; chunk < 4; chunk++) begin
      inject(1'b0, chunk);
    end
    sink_flit_stalls = 0;

    // Sink closed, so the failing flit's chunks wait in the receive buffer
    sink_stalls = 0;
    tick(100);
    for (int chunk = 1; chunk < 4; chunk++) begin
      sink_allow = 4'h0;
      inject(1'b0, chunk);
      sink_allow = 4'hF;
      tick(100);
    end

    // Some channels closed while the errors land
    for (int chunk = 0; chunk < 4; chunk++) begin
      sink_allow = 4'(next_random()) | 4'b0001;
      inject(1'b0, chunk);
    end
    sink_allow = 4'hF;

    // Cut flits, one inside chunk 2 and one after chunk 1
    inject(1'b1, 5);
    inject(1'b1, 4);
    drain(3000);

    // A nak with nothing unacknowledged, which counts as a nak and starts no replay
    corrupt_credit = 1'b1;
    inject(1'b0, 2);
    corrupt_credit = 1'b0;

    $display("errors: %0d chunks corrupted, %0d cuts, %0d aborts, %0d naks and %0d replays seen; counters crc %0d nak %0d replay %0d",
             corrupted, cuts, aborts, nak_starts, replay_starts, crc_err_count, nak_count, replay_count);
    $display("errors: %0d chunks offered while the framer held one", held_offers);
    if (aborts == 0) fail("no fab_rx_abort after errors in chunks that had left");
    if (replay_starts == 0) fail("no replay seen");

    // A cut inside a chunk may or may not count as a bad chunk
    if (crc_err_count < corrupted || crc_err_count > corrupted + cuts) begin
      fail($sformatf("crc_err counter %0d after %0d corrupted chunks and %0d cuts", crc_err_count, corrupted, cuts));
    end
    if (nak_count != nak_starts) fail($sformatf("nak counter %0d, %0d naks seen in headers", nak_count, nak_starts));
    if (replay_count != replay_starts) fail($sformatf("replay counter %0d, %0d replays seen", replay_count, replay_starts));
    if (replay_latency_max == 0) fail("no nak was followed by a measured replay");
    if (held_offers == 0) fail("no chunk offered while the framer held one");
    $display("FIGURE replay_latency_cycles %0d", replay_latency_max);
  endtask

  task automatic run_one_vc();
    real rate;
    bring_up(STATE_ON);
    source_enable = 4'b0100;
    tick(300);
    measure_line_rate(2000, rate);
    $display("one channel: %.2f Gb/s, bound %.1f", rate, LINE_RATE_GBPS);
    if (rate < LINE_RATE_GBPS) fail($sformatf("one channel below line rate: %.2f Gb/s", rate));

    // Replays at line rate hold the framer off while the next chunk is offered
    for (int chunk = 0; chunk < 4; chunk++) begin
      inject(1'b0, chunk);
    end
    drain(2000);
    $display("one channel: %0d chunks offered while the framer held one", held_offers);
    if (held_offers == 0) fail("no chunk offered while the framer held one");
  endtask

  // Channel 1 must reach line rate once channel 0 stops
  task automatic run_vc_switch();
    longint history [200];
    longint switched;
    longint reached;
    longint beats_before [4];
    real    rate;
    bring_up(STATE_AUTO);
    source_enable = 4'b0001;
    tick(800);
    source_enable = 4'b0010;
    switched = cycle;
    reached = -1;
    for (int step = 0; step < 700 && reached < 0; step++) begin
      if (step >= 200 && tx_vc_beats[1] - history[step % 200] == 200) begin
        reached = cycle;
      end
      history[step % 200] = tx_vc_beats[1];
      tick(1);
    end
    if (reached < 0) begin
      fail("channel 1 never ran 200 cycles at line rate within 700 cycles of the switch");
    end else begin
      $display("channel 1 at line rate from cycle %0d, %0d cycles after the switch", reached - 200, reached - 200 - switched);
      if (reached - 200 - switched > 300) fail("channel 1 took more than 300 cycles to reach line rate");
    end

    // All four channels, the offer moving to another channel every cycle at a flit boundary
    source_enable = 4'hF;
    source_shuffle = 1'b1;
    tick(300);
    beats_before = tx_vc_beats;
    wait_worst = 0;
    wait_bound = SHUFFLE_WAIT;
    measure_line_rate(2000, rate);
    wait_bound = 0;
    $display("shuffled offers: %.2f Gb/s, beats by channel %0d %0d %0d %0d, longest wait %0d boundary cycles",
             rate, tx_vc_beats[0] - beats_before[0], tx_vc_beats[1] - beats_before[1], tx_vc_beats[2] - beats_before[2],
             tx_vc_beats[3] - beats_before[3], wait_worst);
    if (rate < LINE_RATE_GBPS) fail($sformatf("shuffled offers below line rate: %.2f Gb/s", rate));
    source_shuffle = 1'b0;
    drain(2000);
  endtask

  // Channel 1 keeps flowing while the sink blocks channel 0
  task automatic run_blocked_vc();
    longint start_count;
    longint worst_gap;
    bring_up(STATE_AUTO);
    sink_allow = 4'b1110;
    source_enable = 4'b0011;
    source_blind = 1'b1;
    source_blind_vc = 2'd0;
    tick(400);
    start_count = delivered_vc[1];
    worst_gap = 0;
    for (int step = 0; step < 1200; step++) begin
      if (cycle - last_delivery[1] > worst_gap) worst_gap = cycle - last_delivery[1];
      tick(1);
    end
    $display("blocked channel 0: channel 1 delivered %0d flits in 1200 cycles, longest wait %0d cycles",
             delivered_vc[1] - start_count, worst_gap);
    if (delivered_vc[1] - start_count < 8) fail("channel 1 starved while channel 0 is blocked");
    if (worst_gap > 300) fail("channel 1 stalled over 300 cycles while channel 0 is blocked");

    // Channel 0, now without credit, offered in every other cycle at a flit boundary
    source_blind = 1'b0;
    source_decoy = 1'b1;
    source_decoy_vc = 2'd0;
    start_count = delivered_vc[1];
    wait_worst = 0;
    wait_bound = DECOY_WAIT;
    tick(1200);
    wait_bound = 0;
    source_decoy = 1'b0;
    $display("channel 0 offered in alternate cycles: channel 1 delivered %0d flits in 1200 cycles, longest wait %0d boundary cycles",
             delivered_vc[1] - start_count, wait_worst);
    if (delivered_vc[1] - start_count < 8) fail("channel 1 starved by offers of channel 0 in alternate cycles");
    sink_allow = 4'hF;
    drain(3000);
  endtask

  task automatic run_idle();
    bring_up(STATE_AUTO);
    tick(600);
    stats_clear = 1'b1;
    tick(1);
    stats_clear = 1'b0;
    tick(1400);
    $display("idle: %0d credit-only flits, gaps %0d to %0d cycles, %0d data flits",
             credit_flits, credit_gap_min, credit_gap_max, data_flits);
    if (credit_flits < 5 || credit_flits > 6) fail($sformatf("%0d credit-only flits in 1400 idle cycles", credit_flits));
    if (credit_gap_min < 255 || credit_gap_max > 257) fail("keep-alive interval not 256 cycles");
    if (data_flits != 0 || init_flits != 0) fail("data or init flit on an idle link");
    final_check = 1'b1;
    tick(1);
    final_check = 1'b0;
  endtask

  task automatic run_backpressure();
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    source_gaps = 10;
    channel_gaps = 5;
    for (int round = 0; round < 3; round++) begin
      sink_stalls = 10 + 40 * round;
      tick(300);
      sink_allow = 4'h0;
      pwr_state = round == 1 ? STATE_ON : STATE_AUTO;
      tick(400);
      sink_allow = 4'hF;
      sink_stalls = 0;
      tick(100);
    end

    // Channels closed and opened at random, a few flit times at a time
    sink_stalls = 20;
    for (int step = 0; step < 30; step++) begin
      sink_allow = 4'(next_random());
      tick(20 + int'(next_random() % 40));
    end
    sink_allow = 4'hF;

    // Pauses inside flits that the stalled sink leaves in the buffer, so that the output reads
    // flits still arriving. The channel's backlog clears first, and the lighter traffic lets it
    // clear again after each pause.
    source_enable = 4'd0;
    channel_gaps = 0;
    tick(150);
    source_enable = 4'hF;
    source_gaps = 85;
    sink_stalls = 60;
    pause_percent = 50;
    tick(1000);
    pause_percent = 0;
    drain(3000);
  endtask

  task automatic run_malformed();
    int unsigned good_before;
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    source_malformed = 25;
    source_garbage = 1'b1;
    good_before = taken_flits;
    tick(1500);
    source_malformed = 0;
    drain(2000);
    if (taken_flits - good_before < 20) fail("too few well-formed flits between the malformed ones");
  endtask

  // Reset at a point, then the link, the handshake and the traffic must come back
  task automatic reset_and_resume();
    longint delivered_before;
    port_reset(STATE_AUTO);
    configure(cfg_keepalive, cfg_replay_timeout);
    wait_link_up(400);
    delivered_before = delivered_vc[0] + delivered_vc[1] + delivered_vc[2] + delivered_vc[3];
    tick(300);
    if (delivered_vc[0] + delivered_vc[1] + delivered_vc[2] + delivered_vc[3] == delivered_before) begin
      fail("no traffic after a reset");
    end
  endtask

  // An init flit from a stale or foreign partner, which must or must not restart the link.
  // The port can restart twice, because the far end answers with the session it had.
  task automatic foreign_init(logic [63:0] header, logic restarts);
    int unsigned ups_before;
    int unsigned inits_before;
    longint delivered_before;
    ups_before = link_ups;
    inits_before = inits;
    restart_ok = restarts;
    init_header = header;
    init_arm = 1'b1;
    tick(1);
    init_arm = 1'b0;
    tick(120);
    if (inits == inits_before) fail("channel never replaced a flit by the init flit");
    if (restarts) begin
      wait_link_up(400);
      if (link_ups == ups_before) fail($sformatf("init %h did not restart the link", header));
    end else if (link_ups != ups_before || sts_link_up !== 1'b1) begin
      fail($sformatf("stale init %h restarted the link", header));
    end
    delivered_before = delivered_vc[0] + delivered_vc[1] + delivered_vc[2] + delivered_vc[3];
    tick(300);
    if (delivered_vc[0] + delivered_vc[1] + delivered_vc[2] + delivered_vc[3] == delivered_before) begin
      fail("no traffic after a link restart");
    end
    restart_ok = 1'b0;
  endtask

  // Reset while the partner does not echo yet, then its echo arrives with extra PHY latency
  task automatic late_echo_reset(int unsigned extra_latency);
    partner_deaf = 1'b1;
    port_reset(STATE_AUTO);
    configure(cfg_keepalive, cfg_replay_timeout);
    tick(60);
    if (sts_link_up === 1'b1) fail("link up with no echo from the partner");
    delay_cycles = extra_latency;
    delay_arm = 1'b1;
    partner_deaf = 1'b0;
    tick(1);
    delay_arm = 1'b0;
    wait_link_up(200);
    tick(40);
  endtask

  task automatic run_reset();
    int handshake;

    // Random inputs before the first reset
    scramble = 1'b1;
    for (int step = 0; step < 24; step++) begin
      pwr_state = 2'(next_random());
      pwr_epoch = 4'(next_random());
      cfg_req = next_random() % 2 == 1;
      cfg_keepalive = 12'(next_random());
      cfg_replay_timeout = 12'(next_random());
      scan_en = next_random() % 2 == 1;
      test_mode = next_random() % 2 == 1;
      scan_in = 8'(next_random());
      noise_data = {8{32'(next_random() ^ (next_random() << 12))}};
      noise_valid = next_random() % 2 == 1;
      noise_sof = next_random() % 2 == 1;
      tick(1);
    end
    scramble = 1'b0;
    cfg_keepalive = 12'd256;
    cfg_replay_timeout = 12'd512;

    // Offers stand from the first cycle after each reset
    port_reset(STATE_AUTO);
    source_enable = 4'hF;
    source_blind = 1'b1;
    source_blind_vc = 2'(seed);
    configure(cfg_keepalive, cfg_replay_timeout);
    wait_link_up(400);
    tick(300);

    // Mid-traffic at random points
    for (int count = 0; count < 3; count++) begin
      tick(int'(next_random() % 150));
      reset_and_resume();
    end

    // Every cycle of a configuration handshake
    cfg_req = !cfg_req;
    handshake = 0;
    while (cfg_ack !== cfg_req && handshake < 40) begin
      tick(1);
      handshake++;
    end
    $display("configuration handshake takes %0d cycles", handshake);
    for (int offset = 1; offset <= handshake + 1; offset++) begin
      cfg_req = !cfg_req;
      tick(offset);
      reset_and_resume();
    end

    // Link restarts without a reset
    foreign_init({40'd0, 1'b1, 3'd0, pwr_epoch, 4'd0, partner, 6'd0, TYPE_INIT}, 1'b0);
    foreign_init({40'd0, 1'b1, 3'd0, pwr_epoch, 4'd0, 4'(partner + 4'd7), 6'd0, TYPE_INIT}, 1'b1);
    foreign_init({40'd0, 1'b0, 3'd0, 4'd0, 4'd0, partner, 6'd0, TYPE_INIT}, 1'b1);

    // Restarts with the fabric inside a flit, its chunks spread out by gaps
    source_gaps = 95;
    for (int count = 0; count < 8; count++) begin
      tick(int'(next_random() % 24));
      foreign_init({40'd0, 1'b1, 3'd0, pwr_epoch, 4'd0, 4'(partner + 4'd7), 6'd0, TYPE_INIT}, 1'b1);
    end
    source_gaps = 0;
    $display("restarts in a flit: %0d with the link going down, %0d coming up, %0d chunks taken in the restart cycle",
             down_in_flit, up_in_flit, restart_takes);
    if (down_in_flit == 0 || up_in_flit == 0) fail("no link restart with a flit in progress at the fabric port");

    // With flits held in the receive buffer, no init may echo the partner until they have left
    sink_allow = 4'h0;
    tick(200);
    restart_ok = 1'b1;
    init_header = {40'd0, 1'b1, 3'd0, pwr_epoch, 4'd0, 4'(partner + 4'd3), 6'd0, TYPE_INIT};
    init_arm = 1'b1;
    tick(1);
    init_arm = 1'b0;
    stats_clear = 1'b1;
    tick(1);
    stats_clear = 1'b0;
    tick(300);
    $display("restart with the sink closed: %0d init flits, %0d with an echo", init_flits, echo_flits);
    if (sts_link_up === 1'b1 || echo_flits != 0) fail("init echoed the partner while the receive buffer held flits");

    // The partner restarts with a new session meanwhile, so the echo it gave no longer counts
    partner = partner + 4'd5;
    partner_deaf = 1'b1;
    tick(40);
    sink_allow = 4'hF;
    tick(200);
    if (sts_link_up === 1'b1) fail("link up before the new partner session echoed the port");
    partner_deaf = 1'b0;
    wait_link_up(400);
    tick(300);

    // A partner slow to echo, with its echo landing in each cycle of the port's own init flit
    for (int phase = 0; phase < 8; phase++) begin
      late_echo_reset(phase);
    end
    tick(300);
    restart_ok = 1'b0;
    drain(3000);
  endtask

  task automatic wait_bist(logic expect_pass);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 30000) begin
      tick(1);
      waited++;
    end

    // March C- over 64 words needs hundreds of cycles, so an early done is a stale result
    if (waited < 64) begin
      fail($sformatf("bist_done %0d cycles after BIST started", waited));
    end else if (bist_done !== 1'b1) begin
      fail("bist_done not set within 30000 cycles");
    end else begin
      $display("BIST done after %0d cycles, pass %0d", waited, bist_pass);
      if (bist_pass !== expect_pass) fail($sformatf("bist_pass %0d, expected %0d", bist_pass, expect_pass));
    end

    // Result holds while the port stays in BIST
    for (int step = 0; step < 64; step++) begin
      if (bist_done !== 1'b1 || bist_pass !== expect_pass) fail("BIST result did not hold");
      tick(1);
    end
  endtask

  task automatic run_bist_pass();
    bring_up(STATE_AUTO);
    port_reset(STATE_BIST);
    wait_bist(1'b1);
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    tick(300);
    drain(2000);
  endtask

  task automatic run_bist_fail();
    bring_up(STATE_AUTO);

    mem_fault_pkg::ram_fault_addr = 37;
    mem_fault_pkg::ram_fault_bit = 141;
    mem_fault_pkg::ram_fault_value = 1'b1;
    mem_fault_pkg::ram_fault_enable = 1'b1;
    port_reset(STATE_BIST);
    wait_bist(1'b0);
    mem_fault_pkg::ram_fault_enable = 1'b0;
    port_reset(STATE_AUTO);
    configure(cfg_keepalive, cfg_replay_timeout);

    mem_fault_pkg::rf_fault_addr = 22;
    mem_fault_pkg::rf_fault_bit = 9;
    mem_fault_pkg::rf_fault_value = 1'b0;
    mem_fault_pkg::rf_fault_enable = 1'b1;
    port_reset(STATE_BIST);
    wait_bist(1'b0);
    mem_fault_pkg::rf_fault_enable = 1'b0;

    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    tick(300);
    drain(2000);
  endtask

  task automatic run_config();
    longint waited_from;
    longint replay_delay;
    int unsigned replays_before;

    bring_up(STATE_AUTO);

    // Keep-alive at 100 cycles, then off
    configure(12'd100, 12'd300);
    tick(300);
    stats_clear = 1'b1;
    tick(1);
    stats_clear = 1'b0;
    tick(700);
    $display("keep-alive 100: %0d credit-only flits, gaps %0d to %0d", credit_flits, credit_gap_min, credit_gap_max);
    if (credit_flits < 6 || credit_flits > 8 || credit_gap_min < 99 || credit_gap_max > 101) begin
      fail("keep-alive interval not 100 cycles after configuration");
    end
    configure(12'd0, 12'd300);
    tick(300);
    stats_clear = 1'b1;
    tick(1);
    stats_clear = 1'b0;
    tick(600);
    if (credit_flits != 0) fail($sformatf("%0d credit-only flits with the keep-alive off", credit_flits));

    // Replay timer with acknowledges frozen by the channel
    configure(12'd256, 12'd300);
    source_enable = 4'b0011;
    tick(200);
    replays_before = replay_starts;
    freeze_ack = 1'b1;
    waited_from = cycle;
    while (replay_starts == replays_before && cycle - waited_from < 800) begin
      tick(1);
    end
    if (replay_starts == replays_before) begin
      fail("no replay with acknowledges frozen");
    end else begin
      replay_delay = last_replay_start - last_ack_progress;
      $display("replay %0d cycles after the last acknowledge progress, timeout 300", replay_delay);
      if (replay_delay < 298 || replay_delay > 340) fail("replay timer not at the configured timeout");
    end
    freeze_ack = 1'b0;
    drain(3000);
  endtask

  // ------------------------------------------------------------------------
  // Link rules at their edge cases
  // ------------------------------------------------------------------------

  // First data flit of a new session, seen on phy_tx after the port's first init flit
  logic         session_watch = 1'b0;
  logic         session_init_sent = 1'b0;
  logic         session_data_seen = 1'b0;
  logic [63:0]  session_first_header = 64'd0;

  always @(posedge clk_link) begin
    if (!session_watch) begin
      session_init_sent <= 1'b0;
      session_data_seen <= 1'b0;
    end else if (phy_tx_valid === 1'b1 && phy_tx_sof === 1'b1) begin
      if (hdr_type(phy_tx_data[63:0]) == TYPE_INIT) session_init_sent <= 1'b1;
      if (hdr_type(phy_tx_data[63:0]) == TYPE_DATA && session_init_sent && !session_data_seen) begin
        session_data_seen <= 1'b1;
        session_first_header <= phy_tx_data[63:0];
      end
    end
  end

  task automatic wait_replay(int unsigned replays_before, int bound);
    int waited;
    waited = 0;
    while (replay_starts == replays_before && waited < bound) begin
      tick(1);
      waited++;
    end
  endtask

  // Flits pile up unacknowledged, the partner resets and stays silent until the replay timer
  // fires, and its first init flit lands inside the replay. The echo is delayed by each phase
  // in turn, so the link comes up in every cycle of the port's own flit.
  task automatic run_restart_in_replay();
    int unsigned replays_before;
    int waited;
    cfg_replay_timeout = 12'd120;
    for (int phase = 0; phase < 8; phase++) begin
      restart_ok = 1'b0;
      bring_up(STATE_AUTO);
      restart_ok = 1'b1;
      source_enable = 4'hF;
      tick(200);
      replays_before = replay_starts;
      freeze_ack = 1'b1;
      tick(100);
      partner_silent = 1'b1;
      freeze_ack = 1'b0;
      wait_replay(replays_before, 400);
      if (replay_starts == replays_before) fail("no replay while the partner is silent");

      // New partner session
      session_watch = 1'b1;
      partner = partner + 4'd5;
      partner_forget = 1'b1;
      init_header = {40'd0, 1'b0, 3'd0, 4'd0, 4'd0, partner, 6'd0, TYPE_INIT};
      init_arm = 1'b1;
      tick(1);
      init_arm = 1'b0;
      partner_forget = 1'b0;
      waited = 0;
      while (!session_init_sent && waited < 100) begin
        tick(1);
        waited++;
      end
      delay_cycles = phase;
      delay_arm = 1'b1;
      tick(1);
      delay_arm = 1'b0;
      wait_link_up(400);
      partner_silent = 1'b0;
      tick(100);

      if (!session_data_seen) begin
        fail($sformatf("no data flit sent after a restart inside a replay, echo phase %0d", phase));
      end else if (hdr_seq(session_first_header) != 8'd0 || hdr_ack(session_first_header) != 8'd255) begin
        fail($sformatf("first data flit after a restart inside a replay has seq %0d ack %0d, not seq 0 ack 255, echo phase %0d: a flit of the old session was sent in the new one (Interface 5.9.7, 5.9.4, 5.1)",
                       hdr_seq(session_first_header), hdr_ack(session_first_header), phase));
      end
      session_watch = 1'b0;
    end
    restart_ok = 1'b0;
    cfg_replay_timeout = 12'd512;
    drain(3000);
  endtask

  // At bring-up the port's first init flit echoing the partner is lost. The port goes UP, the
  // partner stays in INIT and sends init flits echoing the port back to back, and every later flit
  // of the port is dropped. That includes the init flit egress had already started in INIT behind
  // the lost one, so answers count from a flit time after link up.
  task automatic lost_answer(logic [11:0] keepalive, logic [11:0] replay_timeout, logic [3:0] channels);
    int unsigned losses_before;
    int unsigned answers_before;
    int waited;
    losses_before = losses;
    port_reset(STATE_AUTO);
    lose_answer = 1'b1;
    source_enable = channels;
    configure(keepalive, replay_timeout);
    wait_link_up(400);
    if (losses == losses_before) fail("channel never lost an init flit echoing the partner");
    tick(8);

    answers_before = answers;
    waited = 0;
    while (answers == answers_before && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (answers == answers_before) begin
      fail($sformatf("no init flit answering a partner in INIT within 2000 cycles, keep-alive %0d, replay timeout %0d: the partner never comes up (Interface 5.9.6, 5.3.5)",
                     keepalive, replay_timeout));
    end else begin
      $display("lost answer, keep-alive %0d, replay timeout %0d: answered after %0d cycles", keepalive, replay_timeout, waited);
    end

    // Default timers before the partner comes up, because at a timeout of 40 a timer replay
    // starts just ahead of the nak for the flits dropped in INIT, and the scoreboard credits
    // that nak to the timer replay.
    configure(12'd256, 12'd512);
    lose_answer = 1'b0;
    tick(300);
    drain(3000);
  endtask

  task automatic run_lost_answer();
    lost_answer(12'd8, 12'd512, 4'h0);
    lost_answer(12'd256, 12'd40, 4'hF);
    cfg_keepalive = 12'd256;
    cfg_replay_timeout = 12'd512;
  endtask

  // Every channel has credit, and the offer at a flit boundary moves on every cycle
  task automatic run_rotating_offers();
    longint start_count [4];
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    source_rotate = 1'b1;
    tick(200);
    for (int vc = 0; vc < 4; vc++) start_count[vc] = delivered_vc[vc];
    tick(4000);
    source_rotate = 1'b0;
    $display("rotating offers: flits delivered by channel %0d %0d %0d %0d in 4000 cycles",
             delivered_vc[0] - start_count[0], delivered_vc[1] - start_count[1],
             delivered_vc[2] - start_count[2], delivered_vc[3] - start_count[3]);
    for (int vc = 0; vc < 4; vc++) begin
      if (delivered_vc[vc] - start_count[vc] < 40) begin
        fail($sformatf("channel %0d with credit served %0d flits in 4000 cycles of offers rotating every cycle (Interface 5.6)",
                       vc, delivered_vc[vc] - start_count[vc]));
      end
    end
    drain(3000);
  endtask

  // Timeout lowered below the cycles already waited, with every acknowledge lost
  task automatic run_lowered_timeout();
    int unsigned replays_before;
    longint waited;
    longint written;
    bring_up(STATE_AUTO);
    configure(12'd256, 12'd1000);
    source_enable = 4'b0011;
    tick(200);

    replays_before = replay_starts;
    freeze_ack = 1'b1;
    tick(1);
    while (cycle - last_ack_progress < 311) tick(1);
    waited = cycle - last_ack_progress;
    configure(12'd256, 12'd116);
    written = cycle;
    wait_replay(replays_before, 400);
    if (replay_starts == replays_before) begin
      fail($sformatf("no replay within 400 cycles of lowering the replay timeout to 116 after %0d cycles without acknowledge (Interface 5.3.2, 7)",
                     waited));
    end else begin
      $display("replay %0d cycles after the timeout fell to 116, %0d cycles without acknowledge", last_replay_start - written, waited);
      if (last_replay_start - written > 40) begin
        fail($sformatf("replay %0d cycles after lowering the replay timeout to 116 past %0d cycles waited, not at the next flit boundary (Interface 5.3.2, 7)",
                       last_replay_start - written, waited));
      end
    end
    freeze_ack = 1'b0;
    cfg_replay_timeout = 12'd512;
    drain(3000);
  endtask

  // Init flits with a good chunk 0 and a bad later chunk
  task automatic run_bad_init_chunk();
    int unsigned corrupted_before;
    int unsigned ups_before;
    int waited;
    logic went_up;
    logic went_down;

    // In INIT, the one echoing flit has a bad chunk 2
    partner_deaf = 1'b1;
    port_reset(STATE_AUTO);
    configure(cfg_keepalive, cfg_replay_timeout);
    tick(60);
    corrupt_init = 1'b1;
    corrupt_chunk = 2;
    corrupted_before = corrupted;
    corrupt_arm = 1'b1;
    partner_deaf = 1'b0;
    tick(1);
    corrupt_arm = 1'b0;
    waited = 0;
    while (corrupted == corrupted_before && waited < 100) begin
      tick(1);
      waited++;
    end
    partner_deaf = 1'b1;
    if (corrupted == corrupted_before) fail("channel never corrupted an echoing init flit");
    went_up = 1'b0;
    for (int step = 0; step < 100; step++) begin
      if (sts_link_up === 1'b1) went_up = 1'b1;
      tick(1);
    end
    if (went_up) fail("link came up on an init flit whose chunk 2 was bad: in INIT a bad flit is dropped (Interface 5.9.9)");
    partner_deaf = 1'b0;
    wait_link_up(400);
    source_enable = 4'hF;
    tick(300);

    // In UP, a new partner session's first init flit has a bad chunk 1
    ups_before = link_ups;
    corrupt_chunk = 1;
    corrupt_arm = 1'b1;
    init_header = {40'd0, 1'b0, 3'd0, 4'd0, 4'd0, 4'(partner + 4'd7), 6'd0, TYPE_INIT};
    init_arm = 1'b1;
    tick(1);
    corrupt_arm = 1'b0;
    init_arm = 1'b0;
    went_down = 1'b0;
    for (int step = 0; step < 150; step++) begin
      if (sts_link_up !== 1'b1) went_down = 1'b1;
      tick(1);
    end
    corrupt_init = 1'b0;
    if (went_down || link_ups != ups_before) begin
      fail("link restarted on an init flit whose chunk 1 was bad: in UP it is a bad flit under Interface 5.2.3 (Interface 5.9.9)");
    end
    wait_link_up(400);
    tick(300);
    drain(3000);
  endtask

  // Fabric deliveries of a spliced flit and aborts, in order, until a whole copy has left
  localparam int SPLICE_ABORT = -1;

  logic         splice_watch = 1'b0;
  int           splice_events [$];
  int unsigned  splice_run = 0;
  logic         splice_whole = 1'b0;
  int unsigned  splice_others = 0;

  always @(posedge clk_link) begin
    int unsigned id;
    int          index;
    if (splice_watch && !splice_whole) begin
      if (fab_rx_abort === 1'b1) begin
        splice_events.push_back(SPLICE_ABORT);
        splice_run = 0;
      end
      if (fab_rx_valid === 1'b1 && fab_rx_ready[fab_rx_vc] === 1'b1) begin
        id = fab_rx_data[8*52 +: 32];
        index = int'(fab_rx_data[8*57 +: 8]);
        if (id == splice_id) begin
          splice_events.push_back(index);
          splice_run = index == int'(splice_run) ? splice_run + 1 : 0;
          if (splice_run == 4) splice_whole = 1'b1;
        end else if (splice_events.size() > 0) begin
          splice_others++;
        end
      end
    end
  end

  // Flit A ends on the first beat of a chunk and is cut by flit B, which is cut after one beat
  // by flit C, a whole copy of A. Chunks of A that left before the cut must be followed by one
  // abort, and then C must be delivered whole.
  task automatic splice_cut(int unsigned length);
    int unsigned splices_before;
    int          waited;
    int          left;
    logic        ok;

    splice_length = length;
    splices_before = splices;
    splice_arm = 1'b1;
    tick(1);
    splice_arm = 1'b0;
    waited = 0;
    while (splices == splices_before && waited < 400) begin
      tick(1);
      waited++;
    end
    if (splices == splices_before) begin
      fail("channel never spliced a data flit");
      return;
    end

    splice_events.delete();
    splice_run = 0;
    splice_whole = 1'b0;
    splice_others = 0;
    splice_watch = 1'b1;
    waited = 0;
    while (!splice_whole && waited < 80) begin
      tick(1);
      waited++;
    end
    splice_watch = 1'b0;

    // Chunks of A before the abort, then C's four
    left = 0;
    while (left < splice_events.size() && splice_events[left] != SPLICE_ABORT) left++;
    if (left == splice_events.size()) left = 0;
    ok = splice_whole && splice_others == 0;
    ok = ok && splice_events.size() == (left == 0 ? 4 : left + 5) && left <= int'(length / 2);
    for (int index = 0; ok && index < left; index++) begin
      ok = splice_events[index] == index;
    end
    for (int index = 0; ok && index < 4; index++) begin
      ok = splice_events[(left == 0 ? 0 : left + 1) + index] == index;
    end
    if (!ok) begin
      string seen;
      seen = "";
      foreach (splice_events[index]) begin
        seen = {seen, splice_events[index] == SPLICE_ABORT ? " abort" : $sformatf(" %0d", splice_events[index])};
      end
      fail($sformatf("flit A of %0d beats, cut on the first beat of a chunk, then B cut after one beat: fabric saw%s%s, %0d other chunks; expected up to %0d chunks of A and an abort, then C whole (Interface 5.1, 5.2.6)",
                     length, seen, splice_whole ? "" : " and C not whole within 80 cycles", splice_others, length / 2));
    end else begin
      $display("stage cuts, A of %0d beats: %0d chunks of A left before the cut, C delivered whole", length, left);
    end
    tick(300);
  endtask

  task automatic run_stage_cuts();
    bring_up(STATE_AUTO);
    source_enable = 4'hF;
    tick(300);
    for (int length = 1; length <= 7; length += 2) begin
      splice_cut(length);
    end
    drain(3000);
  endtask

  // ------------------------------------------------------------------------
  // Scripted far end
  // ------------------------------------------------------------------------

  // The far end takes the loop's place on phy_rx, so that a test sets every beat and idle cycle
  // the port receives. The partition scoreboard models the loop, so it is off while the far end
  // drives, and the tests check the port's headers and deliveries themselves.
  localparam int          FAR_TIMEOUT  = 200;
  localparam int          FAR_NO_CHUNK = -1;
  localparam logic [7:0]  FAR_TAG      = 8'hFA;

  typedef struct packed {
    logic         valid;
    logic         sof;
    logic [255:0] data;
  } far_beat_t;

  far_beat_t    far_queue [$];
  logic [3:0]   far_session = 4'd0;
  logic         far_up = 1'b0;
  logic [7:0]   far_next_seq = 8'd0;
  logic [7:0]   far_port_ack = 8'd255;
  longint       far_progress = 0;
  logic [1:0]   far_nak_id = 2'd0;
  logic [1:0]   far_vc_of [256];
  logic         far_shared_of [256];
  logic [7:0]   far_used [4];
  logic [7:0]   far_used_shared = 8'd0;
  logic [7:0]   port_limit [4];
  logic [7:0]   port_shared_limit = 8'd12;
  logic [7:0]   far_expected = 8'd0;
  logic [7:0]   far_ack = 8'd255;
  logic [7:0]   far_grant [4];
  logic [7:0]   far_grant_shared = 8'd12;
  int unsigned  far_replays = 0;

  // Port transmit as the far end reads it
  int           port_beat = 8;
  logic [255:0] port_first_beat = '0;
  logic [3:0]   port_session = 4'd0;
  int unsigned  port_echo_inits = 0;
  logic [63:0]  port_headers [$];

  // Far-end flits delivered whole to the fabric, by tag
  int unsigned  far_delivered [$];
  int unsigned  far_chunks = 0;
  int unsigned  far_flit_tag = 0;
  int unsigned  far_broken = 0;

  function automatic logic [15:0] gray_value(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // New far-end session, as after its own reset
  function automatic void far_open(logic [3:0] session);
    far_queue.delete();
    far_session = session;
    far_up = 1'b0;
    far_next_seq = 8'd0;
    far_port_ack = 8'd255;
    far_progress = cycle;
    far_nak_id = 2'd0;
    far_used_shared = 8'd0;
    port_shared_limit = 8'd12;
    far_expected = 8'd0;
    far_ack = 8'd255;
    far_grant_shared = 8'd12;
    for (int vc = 0; vc < 4; vc++) begin
      far_used[vc] = 8'd0;
      port_limit[vc] = 8'd1;
      far_grant[vc] = 8'd1;
    end
    far_replays = 0;
    port_echo_inits = 0;
    port_headers.delete();
    far_delivered.delete();
    far_broken = 0;
  endfunction

  function automatic int unsigned far_tag(logic [7:0] seq);
    return {FAR_TAG, 4'd0, far_session, 8'd0, seq};
  endfunction

  // Four chunks with CRCs, a payload only in data flits
  function automatic logic [2047:0] far_frame(logic [63:0] header, logic [7:0] seq, logic payload);
    logic [2047:0] flit;
    logic [511:0]  chunk;
    for (int index = 0; index < 4; index++) begin
      chunk = '0;
      if (payload) begin
        for (int word = 0; word < 13; word++) begin
          chunk[32*word +: 32] = far_tag(seq) ^ (32'(13 * index + word) * 32'h9E37_79B9);
        end
        chunk[8*52 +: 32] = far_tag(seq);
        chunk[8*56 +: 8] = 8'(index);
      end
      if (index == 0) chunk[63:0] = header;
      flit[512*index +: 512] = with_crc(chunk, crc_pair(chunk, 16'hFFFF));
    end
    return flit;
  endfunction

  // A flit of fewer than eight beats is cut by the next one, and a bad chunk has one payload
  // bit flipped in its second beat
  function automatic void far_push(logic [2047:0] flit, int bad_chunk, int beats);
    far_beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.valid = 1'b1;
      beat.sof = index == 0;
      beat.data = flit[256*index +: 256];
      if (index == 2 * bad_chunk + 1) beat.data[37] ^= 1'b1;
      far_queue.push_back(beat);
    end
  endfunction

  function automatic void far_idle(int cycles);
    far_beat_t beat;
    beat = '0;
    repeat (cycles) far_queue.push_back(beat);
  endfunction

  function automatic void far_init(logic echo_valid, int bad_chunk, int beats);
    logic [63:0] header;
    header = {40'd0, echo_valid, 3'd0, echo_valid ? port_session : 4'd0, 4'd0, far_session, 6'd0, TYPE_INIT};
    far_push(far_frame(header, 8'd0, 1'b0), bad_chunk, beats);
  endfunction

  function automatic logic [63:0] far_header(logic [1:0] kind, logic [7:0] seq);
    logic [63:0] header;
    header = {far_grant_shared, far_grant[3], far_grant[2], far_grant[1], far_grant[0], far_ack, 16'd0};
    header[1:0] = kind;
    if (kind == TYPE_DATA) begin
      header[3:2] = far_vc_of[seq];
      header[4] = far_shared_of[seq];
      header[15:8] = seq;
    end
    return header;
  endfunction

  function automatic void far_data_flit(logic [7:0] seq, int bad_chunk);
    far_push(far_frame(far_header(TYPE_DATA, seq), seq, 1'b1), bad_chunk, 8);
  endfunction

  function automatic void far_credit();
    far_push(far_frame(far_header(TYPE_CREDIT, 8'd0), 8'd0, 1'b0), FAR_NO_CHUNK, 8);
  endfunction

  // New data flit, on a reserved credit if the port granted one, else on a shared one
  function automatic bit far_new(logic [1:0] vc, int bad_chunk);
    logic [7:0] reserved;
    logic [7:0] shared;
    reserved = port_limit[vc] - far_used[vc];
    shared = port_shared_limit - far_used_shared;
    if (reserved != 8'd0 && reserved < 8'd128) begin
      far_used[vc]++;
      far_shared_of[far_next_seq] = 1'b0;
    end else if (shared != 8'd0 && shared < 8'd128) begin
      far_used_shared++;
      far_shared_of[far_next_seq] = 1'b1;
    end else begin
      return 1'b0;
    end
    far_vc_of[far_next_seq] = vc;
    far_data_flit(far_next_seq, bad_chunk);
    far_next_seq++;
    return 1'b1;
  endfunction

  // Replays go behind the flits already queued
  function automatic void far_replay(logic [7:0] from);
    if (from == far_next_seq || 8'(far_next_seq - from) > 8'd16) return;
    far_replays++;
    for (logic [7:0] seq = from; seq != far_next_seq; seq++) far_data_flit(seq, FAR_NO_CHUNK);
    far_progress = cycle;
  endfunction

  always @(negedge clk_link) begin
    far_beat_t beat;
    beat = '0;
    if (far_queue.size() > 0) beat = far_queue.pop_front();
    far_data  <= beat.data;
    far_valid <= beat.valid;
    far_sof   <= beat.sof;
  end

  // The far end applies the port's headers once it is UP
  always @(posedge clk_link) begin
    logic [63:0] header;
    logic [7:0]  advance;
    if (phy_tx_valid === 1'b1) begin
      if (phy_tx_sof === 1'b1) begin
        port_beat = 0;
        port_first_beat = phy_tx_data;
      end
      header = port_first_beat[63:0];
      if (port_beat == 1 && chunk_good({phy_tx_data, port_first_beat})) begin
        if (hdr_type(header) == TYPE_INIT) port_session = init_session(header);
        if (far_up && (hdr_type(header) == TYPE_DATA || hdr_type(header) == TYPE_CREDIT)) begin
          port_headers.push_back(header);
          for (int vc = 0; vc < 4; vc++) port_limit[vc] = hdr_limit(header, vc);
          port_shared_limit = hdr_shared_limit(header);

          // Ack before nak, as Interface 5.3.1 has it
          advance = hdr_ack(header) - far_port_ack;
          if (advance != 8'd0 && advance <= 8'(far_next_seq - 8'd1 - far_port_ack)) begin
            far_port_ack = hdr_ack(header);
            far_progress = cycle;
          end
          if (hdr_nak(header) && hdr_nak_id(header) != far_nak_id) begin
            far_nak_id = hdr_nak_id(header);
            far_replay(8'(hdr_ack(header) + 8'd1));
          end

          // Accepted in order, and its credit returned at once
          if (hdr_type(header) == TYPE_DATA && hdr_seq(header) == far_expected) begin
            far_ack = far_expected;
            far_expected++;
            if (hdr_shared(header)) begin
              far_grant_shared++;
            end else begin
              far_grant[hdr_vc(header)]++;
            end
          end
        end
      end
      if (port_beat == 7 && hdr_type(header) == TYPE_INIT && init_echo_valid(header) && init_echo(header) == far_session) begin
        port_echo_inits++;
      end
      if (port_beat < 8) port_beat++;
    end

    // Replay timer
    if (far_up && far_port_ack != 8'(far_next_seq - 8'd1) && cycle - far_progress > FAR_TIMEOUT) begin
      far_replay(8'(far_port_ack + 8'd1));
    end
  end

  always @(posedge clk_link) begin
    int unsigned tag;
    if (far_drive) begin
      if (fab_rx_abort === 1'b1) far_chunks = 0;
      if (fab_rx_valid === 1'b1 && fab_rx_ready[fab_rx_vc] === 1'b1) begin
        tag = fab_rx_data[8*52 +: 32];
        if (far_chunks == 0) far_flit_tag = tag;
        if (tag != far_flit_tag || int'(fab_rx_data[8*56 +: 8]) != int'(far_chunks)
            || fab_rx_last !== 1'(far_chunks == 3) || !chunk_good(fab_rx_data)) begin
          far_broken++;
        end
        far_chunks++;
        if (far_chunks == 4) begin
          far_delivered.push_back(far_flit_tag);
          far_chunks = 0;
        end
      end
    end
  end

  task automatic wait_echo_inits(int unsigned count, int bound);
    int waited;
    waited = 0;
    while (port_echo_inits < count && waited < bound) begin
      tick(1);
      waited++;
    end
    if (port_echo_inits < count) begin
      fail($sformatf("no init flit echoing far-end session %0d within %0d cycles", far_session, bound));
    end
  endtask

  task automatic wait_far_sent(int bound);
    int waited;
    waited = 0;
    while (far_queue.size() > 0 && waited < bound) begin
      tick(1);
      waited++;
    end
  endtask

  task automatic wait_far_delivered(int count, int bound);
    int waited;
    waited = 0;
    while (far_delivered.size() < count && waited < bound) begin
      tick(1);
      waited++;
    end
  endtask

  // Delivered tags against seq 0 up to count - 1 of the current far-end session
  function automatic string far_order(int count);
    string seen;
    bit    ok;
    seen = "";
    ok = far_delivered.size() == count && far_broken == 0;
    foreach (far_delivered[index]) begin
      if (far_delivered[index] >> 8 == far_tag(8'd0) >> 8) begin
        seen = {seen, $sformatf(" %0d", far_delivered[index] % 256)};
      end else begin
        seen = {seen, $sformatf(" %h", far_delivered[index])};
      end
      if (index < count && far_delivered[index] != far_tag(8'(index))) ok = 1'b0;
    end
    if (far_broken != 0) seen = {seen, $sformatf(", %0d chunks out of place", far_broken)};
    return ok ? "" : (seen == "" ? " none" : seen);
  endfunction

  // The scoreboard judges the reset and its first cycle after, then stops
  task automatic far_port_reset(logic [3:0] session);
    far_open(session);
    far_drive = 1'b1;
    port_reset(STATE_AUTO);
    tick(1);
    judge = 1'b0;
    configure(cfg_keepalive, cfg_replay_timeout);
  endtask

  // Bring-up against the far end, which echoes the port once it has heard it
  task automatic far_bring_up(logic [3:0] session);
    far_port_reset(session);
    far_init(1'b0, FAR_NO_CHUNK, 8);
    wait_echo_inits(1, 200);
    far_up = 1'b1;
    far_progress = cycle;
    far_init(1'b1, FAR_NO_CHUNK, 8);
    wait_link_up(200);
  endtask

  // ------------------------------------------------------------------------
  // Bring-up against the scripted far end
  // ------------------------------------------------------------------------

  localparam int RESTART_OLD_FLITS = 46;
  localparam int RESTART_GAPS      = 5;

  // An old session leaves the port expecting seq 46. The far end restarts with a new session
  // and its echoing init flits are damaged, so the port comes UP on the far end's answer. Seq 0
  // follows the answer after an idle gap with chunk 0 bad. The gap sweeps the chunk 0 verdict
  // across the cycles around the link restart, each step from its own reset.
  task automatic run_restart_nak();
    logic [15:0] naks_before;
    logic [63:0] header;
    int          waited;
    int          found;
    int unsigned echoes;
    string       order;

    for (int gap = 0; gap < RESTART_GAPS; gap++) begin
      far_bring_up(4'd3);
      source_enable = 4'hF;

      // Old session, traffic both ways
      for (int count = 0; count < RESTART_OLD_FLITS; count++) begin
        waited = 0;
        while (!far_new(2'(count), FAR_NO_CHUNK) && waited < 400) begin
          tick(1);
          waited++;
        end
        if (waited == 400) fail($sformatf("far end got no credit for seq %0d in 400 cycles", count));
      end
      source_enable = 4'd0;
      waited = 0;
      while (far_port_ack != 8'(RESTART_OLD_FLITS - 1) && waited < 1000) begin
        tick(1);
        waited++;
      end
      tick(100);
      far_credit();
      tick(100);
      if (far_port_ack != 8'(RESTART_OLD_FLITS - 1)) begin
        fail($sformatf("old session: port acknowledged far-end seq %0d, not %0d", far_port_ack, RESTART_OLD_FLITS - 1));
      end

      // New far-end session, its echoing init flits damaged
      far_open(4'd8);
      far_init(1'b0, FAR_NO_CHUNK, 8);
      wait_echo_inits(1, 200);
      far_init(1'b1, 1, 8);
      far_init(1'b1, 0, 8);
      wait_far_sent(100);
      echoes = port_echo_inits;
      wait_echo_inits(echoes + 1, 100);

      // Answer, idle gap, seq 0 with chunk 0 bad, then seq 1 and 2
      far_up = 1'b1;
      far_progress = cycle;
      naks_before = gray_value(sts_nak_gray);
      far_init(1'b1, FAR_NO_CHUNK, 8);
      far_idle(gap);
      void'(far_new(2'd0, 0));
      void'(far_new(2'd1, FAR_NO_CHUNK));
      void'(far_new(2'd2, FAR_NO_CHUNK));
      wait_far_delivered(3, 1200);
      tick(100);

      // Headers of the new session
      if (port_headers.size() == 0) begin
        fail($sformatf("restart, gap %0d: no data or credit-only flit from the port in the new session", gap));
      end else begin
        header = port_headers[0];
        if (hdr_ack(header) != 8'd255) begin
          fail($sformatf("restart, gap %0d: first header of the new session has ack %0d nak %0d nak_id %0d, not ack 255: the restart kept the old session's sequence state (Interface 5.9.4, 5.1)",
                         gap, hdr_ack(header), hdr_nak(header), hdr_nak_id(header)));
        end
        found = -1;
        foreach (port_headers[index]) begin
          if (found < 0 && hdr_nak(port_headers[index])) found = index;
        end
        if (found < 0) begin
          fail($sformatf("restart, gap %0d: no nak in %0d headers after seq 0 of the new session failed (Interface 5.2.3, 5.9.9)",
                         gap, port_headers.size()));
        end else begin
          header = port_headers[found];
          if (hdr_ack(header) != 8'd255 || hdr_nak_id(header) != 2'd1) begin
            fail($sformatf("restart, gap %0d: first nak of the new session has ack %0d nak_id %0d, not ack 255 nak_id 1 (Interface 5.9.4, 5.2.3)",
                           gap, hdr_ack(header), hdr_nak_id(header)));
          end
        end
        header = port_headers[$];
        if (hdr_ack(header) != 8'd2 || hdr_nak(header)) begin
          fail($sformatf("restart, gap %0d: last header has ack %0d nak %0d, not ack 2 with the nak cleared (Interface 5.2.4)",
                         gap, hdr_ack(header), hdr_nak(header)));
        end
      end
      if (16'(gray_value(sts_nak_gray) - naks_before) != 16'd1) begin
        fail($sformatf("restart, gap %0d: %0d naks started in the new session, not 1", gap, 16'(gray_value(sts_nak_gray) - naks_before)));
      end

      order = far_order(3);
      if (order != "") begin
        fail($sformatf("restart, gap %0d: far-end flits delivered in the new session:%s; expected seq 0 1 2 once each within 1200 cycles, with %0d far-end replays (Interface 5.2.1, 5.9.4)",
                       gap, order, far_replays));
      end else begin
        $display("restart nak, gap %0d: seq 0 to 2 delivered after %0d replays", gap, far_replays);
      end
    end
    far_drive = 1'b0;
  endtask

  localparam int ANSWER_PHASES = 4;

  // The far end's echoing init flits are cut or damaged, so the port comes UP on the far end's
  // answer, and data flits seq 0 and 1 follow the answer with no idle cycle. The answer goes out
  // at four phases of the port's own init flit, each from its own reset.
  task automatic run_init_then_data();
    logic [15:0] naks_before;
    int unsigned echoes;
    int          naked;
    string       order;

    for (int phase = 0; phase < ANSWER_PHASES; phase++) begin
      far_port_reset(4'd6);
      far_init(1'b0, FAR_NO_CHUNK, 8);
      wait_echo_inits(1, 200);

      // Damaged echoes: cut after two beats, chunk 1 bad, chunk 0 bad
      far_init(1'b1, FAR_NO_CHUNK, 2);
      far_init(1'b1, 1, 8);
      far_init(1'b1, 0, 8);
      wait_far_sent(100);
      echoes = port_echo_inits;
      wait_echo_inits(echoes + 1, 100);
      tick(phase);
      if (sts_link_up === 1'b1) fail("link up on damaged init flits: in INIT a bad flit is dropped (Interface 5.9.9)");

      // Answer with seq 0 and 1 right behind it
      far_up = 1'b1;
      far_progress = cycle;
      naks_before = gray_value(sts_nak_gray);
      far_init(1'b1, FAR_NO_CHUNK, 8);
      void'(far_new(2'd0, FAR_NO_CHUNK));
      void'(far_new(2'd1, FAR_NO_CHUNK));
      wait_far_delivered(2, 600);
      tick(200);

      naked = 0;
      foreach (port_headers[index]) begin
        if (hdr_nak(port_headers[index])) naked++;
      end
      if (naked != 0 || gray_value(sts_nak_gray) != naks_before) begin
        fail($sformatf("data right behind the answering init flit, phase %0d: port started %0d naks and set nak in %0d of %0d headers on a link without errors, so seq 0 was not accepted once the port was UP (Interface 5.9.4, 5.9.9, 5.2.1)",
                       phase, 16'(gray_value(sts_nak_gray) - naks_before), naked, port_headers.size()));
      end
      order = far_order(2);
      if (order != "") begin
        fail($sformatf("data right behind the answering init flit, phase %0d: far-end flits delivered:%s; expected seq 0 1 once each (Interface 5.2.1)",
                       phase, order));
      end else if (naked == 0) begin
        $display("init then data, phase %0d: seq 0 and 1 delivered with no nak", phase);
      end
    end
    far_drive = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Vector self-check and the run
  // ------------------------------------------------------------------------

  logic [543:0] crc_vectors [0:31];
  logic [607:0] refresh_vectors [0:15];

  task automatic check_vectors();
    logic [511:0] chunk;
    logic [63:0]  fields;
    for (int index = 0; index < 32; index++) begin
      if (crc_pair(crc_vectors[index][511:0], 16'hFFFF) != crc_vectors[index][543:512]) begin
        fail($sformatf("bench CRC differs from the reference model on crc vector %0d", index));
      end
    end
    for (int index = 0; index < 16; index++) begin
      chunk = refresh_vectors[index][511:0];
      fields = refresh_vectors[index][575:512];
      if (!chunk_good(chunk)) fail($sformatf("refresh vector %0d base chunk fails", index));
      if ((carried_crc(chunk) ^ refresh_patch(fields)) != refresh_vectors[index][607:576]) begin
        fail($sformatf("bench refresh patch differs from the reference model on vector %0d", index));
      end
      chunk[63:0] = chunk[63:0] | fields;
      if (crc_pair(chunk, 16'hFFFF) != refresh_vectors[index][607:576]) begin
        fail($sformatf("refreshed chunk CRC differs from the patched CRC on vector %0d", index));
      end
    end
  endtask

  initial begin
    string remaining;
    string name;
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    $readmemh("tests/cases/refresh_vectors.hex", refresh_vectors);
    tick(2);
    check_vectors();

    // A run may hold several tests, separated by commas, because the bench is held to twelve
    // runs. Each test starts from its own reset.
    remaining = test;
    while (remaining.len() > 0) begin
      int comma;
      comma = remaining.len();
      for (int index = remaining.len() - 1; index >= 0; index--) begin
        if (remaining[index] == ",") comma = index;
      end
      name = remaining.substr(0, comma - 1);
      remaining = comma < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
      $display("test %s", name);
      case (name)
        "workload":          run_workload();
        "errors":            run_errors();
        "one_vc":            run_one_vc();
        "vc_switch":         run_vc_switch();
        "blocked_vc":        run_blocked_vc();
        "idle":              run_idle();
        "backpressure":      run_backpressure();
        "malformed":         run_malformed();
        "reset":             run_reset();
        "bist_pass":         run_bist_pass();
        "bist_fail":         run_bist_fail();
        "config":            run_config();
        "restart_in_replay": run_restart_in_replay();
        "lost_answer":       run_lost_answer();
        "rotating_offers":   run_rotating_offers();
        "lowered_timeout":   run_lowered_timeout();
        "bad_init_chunk":    run_bad_init_chunk();
        "stage_cuts":        run_stage_cuts();
        "restart_nak":       run_restart_nak();
        "init_then_data":    run_init_then_data();
        default:             fail($sformatf("unknown test %s", name));
      endcase
    end
    finish();
  end

endmodule
