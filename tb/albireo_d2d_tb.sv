// ===========================================================================
// albireo_d2d_tb.sv  Top-level testbench of the six-port adapter
// ===========================================================================

`timescale 1ns / 1ps

module albireo_d2d_tb;

  import bench_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Registers
  localparam logic [11:0] PWR_CTRL    = 12'h000;
  localparam logic [11:0] PWR_STATUS  = 12'h004;
  localparam logic [11:0] BIST_STATUS = 12'h008;
  localparam logic [11:0] LINK_STATUS = 12'h00C;
  localparam logic [11:0] PORT_BASE   = 12'h100;
  localparam logic [11:0] CFG         = 12'h000;
  localparam logic [11:0] CRC_ERR     = 12'h004;
  localparam logic [11:0] NAK         = 12'h008;
  localparam logic [11:0] REPLAY      = 12'h00C;

  localparam logic [31:0] CFG_RESET   = 32'h0200_0100;
  localparam logic [31:0] CFG_MASK    = 32'h0FFF_0FFF;
  localparam logic [31:0] ALL_AUTO    = 32'h0000_0555;

  // Power states
  localparam logic [1:0]  OFF  = 2'd0;
  localparam logic [1:0]  ON   = 2'd2;
  localparam logic [1:0]  BIST = 2'd3;

  // Channel faults
  localparam int          FLIP = 1;
  localparam int          CUT  = 2;

  // Clocks and minimum reset lengths in ns
  localparam real         LINK_HIGH       = 0.470;
  localparam real         LINK_PERIOD     = 0.941;
  localparam real         FAB_HALF        = 0.625;
  localparam real         LINK_RESET_MIN  = 3.764;
  localparam real         FAB_RESET_MIN   = 5.0;

  localparam int          WINDOW          = 2048;
  localparam int          SETTLE          = 96;
  localparam int          REPLAY_LIMIT    = 64;

  // Acknowledge 255, limits of 1 a channel and 12 shared, nak_id 0
  localparam logic [63:0] FIRST_FIELDS    = 64'h0C01_0101_01FF_0000;

  // Every port must be in reset this many cycles after rst_link_n falls.
  // The reset passes the power control's registers and then waits two
  // cycles for an idle port's root clock gates to open, so outputs can reach
  // their reset values after a minimum-length rst_link_n has ended.
  localparam int          LINK_RESET_ACTS = 8;

  // A port reset sequence holds the partition 16 + 48 cycles. After
  // rst_link_n it starts once the link reset, its synchronizer and the power
  // request crossings have passed, which takes up to 16 more cycles.
  localparam int          PORT_RESET      = 64;
  localparam int          RESET_CROSSING  = 16;

  // ==========================================================================
  // Clocks, resets and bench state
  // ==========================================================================

  logic         clk_link   = 1'b0;
  logic         clk_fab    = 1'b0;
  logic         rst_link_n = 1'b1;
  logic         rst_fab_n  = 1'b1;
  logic         test_mode  = 1'b0;

  longint       cycle      = 0;
  longint       limit      = 100000;
  int           errors     = 0;

  logic         scramble   = 1'b0;
  logic         checking   = 1'b0;
  logic [2:0]   window     = 3'b111;
  logic [5:0]   reset_window = 6'h3F;
  logic [5:0]   quiet      = 6'h00;
  bit           mesh_random = 1;

  initial begin
    forever begin
      #(LINK_PERIOD - LINK_HIGH) clk_link = 1'b1;
      #(LINK_HIGH) clk_link = 1'b0;
    end
  end

  initial begin
    forever begin
      #(FAB_HALF) clk_fab = 1'b1;
      #(FAB_HALF) clk_fab = 1'b0;
    end
  end

  always @(posedge clk_link) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic [255:0] phy_tx_data    [6];
  logic         phy_tx_valid   [6];
  logic         phy_tx_sof     [6];
  logic [255:0] phy_rx_data    [6];
  logic         phy_rx_valid   [6];
  logic         phy_rx_sof     [6];
  logic         phy_rx_touched [6];
  logic [511:0] fab_tx_data    [6];
  logic         fab_tx_valid   [6];
  logic [3:0]   fab_tx_ready   [6];
  logic [1:0]   fab_tx_vc      [6];
  logic         fab_tx_last    [6];
  logic [511:0] fab_rx_data    [6];
  logic         fab_rx_valid   [6];
  logic [3:0]   fab_rx_ready   [6];
  logic [1:0]   fab_rx_vc      [6];
  logic         fab_rx_last    [6];
  logic         fab_rx_abort   [6];

  logic [575:0] mesh_in = '0;
  logic [575:0] mesh_out;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic [55:0]  scan_out;

  albireo_d2d dut (
    .clk_link         (clk_link),
    .clk_fab          (clk_fab),
    .rst_link_n       (rst_link_n),
    .rst_fab_n        (rst_fab_n),

    .phy0_tx_data     (phy_tx_data[0]),
    .phy0_tx_valid    (phy_tx_valid[0]),
    .phy0_tx_sof      (phy_tx_sof[0]),
    .phy0_rx_data     (phy_rx_data[0]),
    .phy0_rx_valid    (phy_rx_valid[0]),
    .phy0_rx_sof      (phy_rx_sof[0]),
    .fab0_tx_data     (fab_tx_data[0]),
    .fab0_tx_valid    (fab_tx_valid[0]),
    .fab0_tx_ready    (fab_tx_ready[0]),
    .fab0_tx_vc       (fab_tx_vc[0]),
    .fab0_tx_last     (fab_tx_last[0]),
    .fab0_rx_data     (fab_rx_data[0]),
    .fab0_rx_valid    (fab_rx_valid[0]),
    .fab0_rx_ready    (fab_rx_ready[0]),
    .fab0_rx_vc       (fab_rx_vc[0]),
    .fab0_rx_last     (fab_rx_last[0]),
    .fab0_rx_abort    (fab_rx_abort[0]),

    .phy1_tx_data     (phy_tx_data[1]),
    .phy1_tx_valid    (phy_tx_valid[1]),
    .phy1_tx_sof      (phy_tx_sof[1]),
    .phy1_rx_data     (phy_rx_data[1]),
    .phy1_rx_valid    (phy_rx_valid[1]),
    .phy1_rx_sof      (phy_rx_sof[1]),
    .fab1_tx_data     (fab_tx_data[1]),
    .fab1_tx_valid    (fab_tx_valid[1]),
    .fab1_tx_ready    (fab_tx_ready[1]),
    .fab1_tx_vc       (fab_tx_vc[1]),
    .fab1_tx_last     (fab_tx_last[1]),
    .fab1_rx_data     (fab_rx_data[1]),
    .fab1_rx_valid    (fab_rx_valid[1]),
    .fab1_rx_ready    (fab_rx_ready[1]),
    .fab1_rx_vc       (fab_rx_vc[1]),
    .fab1_rx_last     (fab_rx_last[1]),
    .fab1_rx_abort    (fab_rx_abort[1]),

    .phy2_tx_data     (phy_tx_data[2]),
    .phy2_tx_valid    (phy_tx_valid[2]),
    .phy2_tx_sof      (phy_tx_sof[2]),
    .phy2_rx_data     (phy_rx_data[2]),
    .phy2_rx_valid    (phy_rx_valid[2]),
    .phy2_rx_sof      (phy_rx_sof[2]),
    .fab2_tx_data     (fab_tx_data[2]),
    .fab2_tx_valid    (fab_tx_valid[2]),
    .fab2_tx_ready    (fab_tx_ready[2]),
    .fab2_tx_vc       (fab_tx_vc[2]),
    .fab2_tx_last     (fab_tx_last[2]),
    .fab2_rx_data     (fab_rx_data[2]),
    .fab2_rx_valid    (fab_rx_valid[2]),
    .fab2_rx_ready    (fab_rx_ready[2]),
    .fab2_rx_vc       (fab_rx_vc[2]),
    .fab2_rx_last     (fab_rx_last[2]),
    .fab2_rx_abort    (fab_rx_abort[2]),

    .phy3_tx_data     (phy_tx_data[3]),
    .phy3_tx_valid    (phy_tx_valid[3]),
    .phy3_tx_sof      (phy_tx_sof[3]),
    .phy3_rx_data     (phy_rx_data[3]),
    .phy3_rx_valid    (phy_rx_valid[3]),
    .phy3_rx_sof      (phy_rx_sof[3]),
    .fab3_tx_data     (fab_tx_data[3]),
    .fab3_tx_valid    (fab_tx_valid[3]),
    .fab3_tx_ready    (fab_tx_ready[3]),
    .fab3_tx_vc       (fab_tx_vc[3]),
    .fab3_tx_last     (fab_tx_last[3]),
    .fab3_rx_data     (fab_rx_data[3]),
    .fab3_rx_valid    (fab_rx_valid[3]),
    .fab3_rx_ready    (fab_rx_ready[3]),
    .fab3_rx_vc       (fab_rx_vc[3]),
    .fab3_rx_last     (fab_rx_last[3]),
    .fab3_rx_abort    (fab_rx_abort[3]),

    .phy4_tx_data     (phy_tx_data[4]),
    .phy4_tx_valid    (phy_tx_valid[4]),
    .phy4_tx_sof      (phy_tx_sof[4]),
    .phy4_rx_data     (phy_rx_data[4]),
    .phy4_rx_valid    (phy_rx_valid[4]),
    .phy4_rx_sof      (phy_rx_sof[4]),
    .fab4_tx_data     (fab_tx_data[4]),
    .fab4_tx_valid    (fab_tx_valid[4]),
    .fab4_tx_ready    (fab_tx_ready[4]),
    .fab4_tx_vc       (fab_tx_vc[4]),
    .fab4_tx_last     (fab_tx_last[4]),
    .fab4_rx_data     (fab_rx_data[4]),
    .fab4_rx_valid    (fab_rx_valid[4]),
    .fab4_rx_ready    (fab_rx_ready[4]),
    .fab4_rx_vc       (fab_rx_vc[4]),
    .fab4_rx_last     (fab_rx_last[4]),
    .fab4_rx_abort    (fab_rx_abort[4]),

    .phy5_tx_data     (phy_tx_data[5]),
    .phy5_tx_valid    (phy_tx_valid[5]),
    .phy5_tx_sof      (phy_tx_sof[5]),
    .phy5_rx_data     (phy_rx_data[5]),
    .phy5_rx_valid    (phy_rx_valid[5]),
    .phy5_rx_sof      (phy_rx_sof[5]),
    .fab5_tx_data     (fab_tx_data[5]),
    .fab5_tx_valid    (fab_tx_valid[5]),
    .fab5_tx_ready    (fab_tx_ready[5]),
    .fab5_tx_vc       (fab_tx_vc[5]),
    .fab5_tx_last     (fab_tx_last[5]),
    .fab5_rx_data     (fab_rx_data[5]),
    .fab5_rx_valid    (fab_rx_valid[5]),
    .fab5_rx_ready    (fab_rx_ready[5]),
    .fab5_rx_vc       (fab_rx_vc[5]),
    .fab5_rx_last     (fab_rx_last[5]),
    .fab5_rx_abort    (fab_rx_abort[5]),

    .mesh_in          (mesh_in),
    .mesh_out         (mesh_out),

    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),

    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (56'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  // Channel from each port to its partner
  int           channel_delay     [6];
  int           fault_request     [6];
  int           fault_kind        [6];
  logic [1:0]   fault_type        [6];
  int           fault_skip        [6];
  int           fault_beat        [6];
  int           fault_seq         [6];
  logic         spoil_inits       [6];
  int           channel_errors    [6];
  int           faults_done       [6];
  int           hit_seq           [6];
  longint       data_beats        [6];

  // Fabric transmit
  logic         partition_reset   [6];
  logic         source_enable     [6];
  logic [3:0]   source_vcs        [6];
  int           source_limit      [6];
  logic         source_noise      [6];
  int           malformed_request [6];
  int           malformed_length  [6];
  logic         commit            [6];
  logic [1:0]   commit_vc         [6];
  logic [2047:0] commit_flit      [6];
  int           source_errors     [6];
  int           committed         [6];
  int           discarded         [6];

  // Fabric receive
  logic         sink_stall        [6];
  logic [3:0]   sink_blocked      [6];
  int           ready_percent     [6];
  logic         latency_on        = 1'b0;
  int           sink_errors       [6];
  int           delivered         [6];
  int           lost              [6];
  int           aborts            [6];
  int           max_latency       [6];
  int           outstanding       [6];
  int           held              [6][4];
  logic         partial           [6];

  initial begin
    for (int p = 0; p < 6; p++) begin
      channel_delay[p]     = 2 + p / 2;
      fault_request[p]     = 0;
      fault_kind[p]        = 0;
      fault_type[p]        = TYPE_DATA;
      fault_skip[p]        = 0;
      fault_beat[p]        = 0;
      fault_seq[p]         = -1;
      spoil_inits[p]       = 1'b0;
      source_enable[p]     = 1'b0;
      source_vcs[p]        = 4'hF;
      source_limit[p]      = -1;
      source_noise[p]      = 1'b0;
      malformed_request[p] = 0;
      malformed_length[p]  = 0;
      sink_stall[p]        = 1'b0;
      sink_blocked[p]      = 4'h0;
      ready_percent[p]     = 50;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_port

    top_channel #(
      .FROM (p)
    ) u_channel (
      .clk_link      (clk_link),
      .cycle         (cycle),
      .scramble      (scramble),
      .checking      (checking),
      .rst_link_n    (rst_link_n),
      .reset_window  (reset_window[p]),
      .delay         (channel_delay[p]),
      .fault_request (fault_request[p]),
      .fault_kind    (fault_kind[p]),
      .fault_type    (fault_type[p]),
      .fault_skip    (fault_skip[p]),
      .fault_beat    (fault_beat[p]),
      .fault_seq     (fault_seq[p]),
      .spoil_inits   (spoil_inits[p]),
      .tx_data       (phy_tx_data[p]),
      .tx_valid      (phy_tx_valid[p]),
      .tx_sof        (phy_tx_sof[p]),
      .rx_data       (phy_rx_data[p ^ 1]),
      .rx_valid      (phy_rx_valid[p ^ 1]),
      .rx_sof        (phy_rx_sof[p ^ 1]),
      .rx_touched    (phy_rx_touched[p ^ 1]),
      .errors        (channel_errors[p]),
      .faults_done   (faults_done[p]),
      .hit_seq       (hit_seq[p]),
      .data_beats    (data_beats[p])
    );

    top_fabric_source #(
      .PORT (p)
    ) u_source (
      .clk_link          (clk_link),
      .cycle             (cycle),
      .scramble          (scramble),
      .checking          (checking),
      .partition_reset   (partition_reset[p]),
      .enable            (source_enable[p]),
      .vc_mask           (source_vcs[p]),
      .limit             (source_limit[p]),
      .reserved_noise    (source_noise[p]),
      .malformed_request (malformed_request[p]),
      .malformed_length  (malformed_length[p]),
      .fab_tx_data       (fab_tx_data[p]),
      .fab_tx_valid      (fab_tx_valid[p]),
      .fab_tx_ready      (fab_tx_ready[p]),
      .fab_tx_vc         (fab_tx_vc[p]),
      .fab_tx_last       (fab_tx_last[p]),
      .commit            (commit[p]),
      .commit_vc         (commit_vc[p]),
      .commit_flit       (commit_flit[p]),
      .errors            (source_errors[p]),
      .committed         (committed[p]),
      .discarded         (discarded[p])
    );

    top_fabric_sink #(
      .PORT (p)
    ) u_sink (
      .clk_link      (clk_link),
      .cycle         (cycle),
      .scramble      (scramble),
      .checking      (checking),
      .rst_link_n    (rst_link_n),
      .reset_window  (reset_window[p]),
      .disturb       (window[p / 2]),
      .stall         (sink_stall[p]),
      .blocked       (sink_blocked[p]),
      .ready_percent (ready_percent[p]),
      .latency_on    (latency_on),
      .fab_rx_ready  (fab_rx_ready[p]),
      .fab_rx_data   (fab_rx_data[p]),
      .fab_rx_valid  (fab_rx_valid[p]),
      .fab_rx_vc     (fab_rx_vc[p]),
      .fab_rx_last   (fab_rx_last[p]),
      .fab_rx_abort  (fab_rx_abort[p]),
      .phy_rx_data   (phy_rx_data[p]),
      .phy_rx_valid  (phy_rx_valid[p]),
      .phy_rx_sof    (phy_rx_sof[p]),
      .commit        (commit[p ^ 1]),
      .commit_vc     (commit_vc[p ^ 1]),
      .commit_flit   (commit_flit[p ^ 1]),
      .errors        (sink_errors[p]),
      .delivered     (delivered[p]),
      .lost          (lost[p]),
      .aborts        (aborts[p]),
      .max_latency   (max_latency[p]),
      .outstanding   (outstanding[p]),
      .held          (held[p]),
      .partial       (partial[p])
    );

  end

  top_ahb_manager u_ahb (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .scramble      (scramble),
    .checking      (checking),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  // Flit starts at each PHY transmit
  longint       last_start      [6];
  longint       start_interval  [6];
  logic [1:0]   start_type      [6];
  int           starts          [6];
  longint       last_init       [6];
  longint       last_other      [6];
  bit           must_init       [6];
  int           abort_run       [6];
  bit           length_due      [6];
  int           link_reset_run  = 0;
  int           link_reset_age  = 1000;

  // Nak at each PHY receive and the replay that answers it
  bit           rx_in_flit      [6];
  int           rx_beat         [6];
  logic [63:0]  rx_header       [6];
  longint       rx_header_cycle [6];
  bit           rx_header_clean [6];
  logic [1:0]   nak_seen        [6];
  logic [7:0]   next_seq        [6];
  bit           replay_pending  [6];
  longint       replay_from     [6];
  logic [7:0]   replay_seq      [6];
  bit           replay_figure   = 0;

  // Fields of the last header sent, which only move forward in a session
  logic [63:0]  last_fields     [6];
  logic [3:0]   session         [6];
  int           replay_latency  = 0;
  int           replays_timed   = 0;

  initial begin
    for (int p = 0; p < 6; p++) begin
      last_start[p]      = 0;
      start_interval[p]  = 0;
      start_type[p]      = '0;
      starts[p]          = 0;
      last_init[p]       = 0;
      last_other[p]      = 0;
      must_init[p]       = 0;
      abort_run[p]       = 0;
      length_due[p]      = 0;
      rx_in_flit[p]      = 0;
      rx_beat[p]         = 0;
      rx_header[p]       = '0;
      rx_header_cycle[p] = 0;
      rx_header_clean[p] = 0;
      nak_seen[p]        = '0;
      next_seq[p]        = '0;
      replay_pending[p]  = 0;
      replay_from[p]     = 0;
      replay_seq[p]      = '0;
      last_fields[p]     = FIRST_FIELDS;
      session[p]         = '0;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_reset
    assign partition_reset[p] = !rst_link_n || abort_run[p] >= 3;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // A new nak from the partner asks for a replay when flits are unacknowledged
  task automatic take_header(input int p);
    logic [63:0] header;
    logic [7:0]  from;
    logic [7:0]  unacked;

    header = rx_header[p];
    if (header[1:0] == TYPE_INIT) begin
      nak_seen[p]       = '0;
      replay_pending[p] = 0;
    end else if (header[5] && header[7:6] != nak_seen[p]) begin
      nak_seen[p] = header[7:6];
      from        = header[23:16] + 8'd1;
      unacked     = next_seq[p] - from;
      if (!window[p / 2] && unacked >= 1 && unacked <= 16 && !replay_pending[p]) begin
        replay_pending[p] = 1;
        replay_from[p]    = rx_header_cycle[p];
        replay_seq[p]     = from;
      end
    end
  endtask

  // Acknowledge and limits are cumulative, and a new nak_id is the last plus 1
  task automatic check_fields(input int p, input logic [63:0] header);
    logic [63:0] last;

    last = last_fields[p];
    for (int field = 2; field < 8; field++) begin
      if (8'(header[8*field +: 8] - last[8*field +: 8]) >= 8'd128) begin
        fail($sformatf("port %0d header byte %0d goes back from %0d to %0d", p, field,
                       last[8*field +: 8], header[8*field +: 8]));
      end
    end
    if (header[7:6] != last[7:6] && header[7:6] != 2'(last[7:6] + 2'd1)) begin
      fail($sformatf("port %0d nak_id jumps from %0d to %0d", p, last[7:6], header[7:6]));
    end
  endtask

  always @(posedge clk_link) begin : monitor
    logic [1:0] kind;
    logic [7:0] seq;
    int         latency;

    link_reset_run = rst_link_n ? 0 : link_reset_run + 1;
    link_reset_age = link_reset_run == 1 ? 0 : link_reset_age + 1;

    for (int p = 0; p < 6; p++) begin
      if (!fab_rx_abort[p] && abort_run[p] >= 3) begin
        if (checking && length_due[p] && (abort_run[p] < PORT_RESET || abort_run[p] > PORT_RESET + RESET_CROSSING)) begin
          fail($sformatf("port %0d held in reset %0d cycles after rst_link_n, expected %0d to %0d",
                         p, abort_run[p], PORT_RESET, PORT_RESET + RESET_CROSSING));
        end
        length_due[p] = 0;
      end
      abort_run[p] = fab_rx_abort[p] ? abort_run[p] + 1 : 0;

      // Outputs in reset, seen as the abort held
      if (checking && abort_run[p] >= 3) begin
        if (phy_tx_valid[p]) begin
          fail($sformatf("port %0d sends on its PHY in reset", p));
        end
        if (fab_tx_ready[p] != 4'h0) begin
          fail($sformatf("port %0d has fabric transmit ready in reset", p));
        end
        must_init[p] = 1;
      end
      if (checking && link_reset_age == LINK_RESET_ACTS && abort_run[p] < 3) begin
        fail($sformatf("port %0d not in reset %0d cycles after rst_link_n", p, LINK_RESET_ACTS));
      end

      // A port that is OFF or in BIST keeps its link down
      if (checking && quiet[p] && (phy_tx_valid[p] || fab_rx_valid[p] || fab_tx_ready[p] != 4'h0)) begin
        fail($sformatf("port %0d active while OFF or in BIST", p));
      end

      // Flit starts
      if (checking && phy_tx_valid[p] && phy_tx_sof[p]) begin
        kind              = phy_tx_data[p][1:0];
        start_interval[p] = cycle - last_start[p];
        last_start[p]     = cycle;
        start_type[p]     = kind;
        starts[p]++;
        if (kind == TYPE_INIT) begin
          last_init[p]   = cycle;
          session[p]     = phy_tx_data[p][11:8];
          must_init[p]   = 0;
          last_fields[p] = FIRST_FIELDS;
          if (!window[p / 2]) begin
            fail($sformatf("init flit from port %0d with no reset of its pair", p));
          end else begin
            next_seq[p] = '0;
          end
        end else begin
          last_other[p] = cycle;
          if (!window[p / 2]) begin
            check_fields(p, phy_tx_data[p][63:0]);
          end
          last_fields[p] = phy_tx_data[p][63:0];
          if (must_init[p]) begin
            fail($sformatf("port %0d sends a type %0d flit before an init flit after its reset", p, kind));
            must_init[p] = 0;
          end
        end
        if (kind == TYPE_DATA) begin
          seq = phy_tx_data[p][15:8];
          if (replay_pending[p] && seq == replay_seq[p]) begin
            latency           = int'(cycle - replay_from[p]);
            replay_pending[p] = 0;
            replays_timed++;
            if (replay_figure && latency > replay_latency) begin
              replay_latency = latency;
            end
          end
          if (seq == next_seq[p]) begin
            next_seq[p]++;
          end
        end
      end

      // Headers whose chunk 0 arrives unharmed
      if (checking && phy_rx_valid[p]) begin
        if (phy_rx_sof[p]) begin
          rx_in_flit[p]      = 1;
          rx_beat[p]         = 0;
          rx_header[p]       = phy_rx_data[p][63:0];
          rx_header_cycle[p] = cycle;
          rx_header_clean[p] = !phy_rx_touched[p];
        end else if (rx_in_flit[p]) begin
          rx_beat[p]++;
          if (rx_beat[p] == 1 && rx_header_clean[p] && !phy_rx_touched[p]) begin
            take_header(p);
          end
          if (rx_beat[p] == 7) begin
            rx_in_flit[p] = 0;
          end
        end
      end

      if (checking && replay_pending[p] && cycle - replay_from[p] > REPLAY_LIMIT) begin
        fail($sformatf("port %0d did not replay from %0d after a nak", p, replay_seq[p]));
        replay_pending[p] = 0;
      end
    end
  end

  // ==========================================================================
  // Fabric clock domain: mesh bus and AHB in reset
  // ==========================================================================

  logic [575:0] mesh_earlier [2];
  int           mesh_samples   = 0;
  int           fab_reset_run  = 0;

  always @(negedge clk_fab) begin
    if (scramble || mesh_random) begin
      for (int word = 0; word < 18; word++) begin
        mesh_in[32*word +: 32] = $urandom;
      end
    end
  end

  always @(posedge clk_fab) begin : fabric_side
    if (mesh_samples >= 2 && mesh_out !== mesh_earlier[1]) begin
      fail("mesh_out differs from mesh_in of two cycles before");
    end
    mesh_earlier[1] = mesh_earlier[0];
    mesh_earlier[0] = mesh_in;
    mesh_samples++;

    fab_reset_run = rst_fab_n ? 0 : fab_reset_run + 1;
    if (checking && fab_reset_run >= 3 && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("AHB ready %0d response %0d in reset", ahb_hreadyout, ahb_hresp));
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [11:0] port_register(input int p, input logic [11:0] offset);
    return PORT_BASE + 12'(32 * p) + offset;
  endfunction

  function automatic logic [31:0] cfg_value(input int keepalive, input int timeout);
    return {4'h0, 12'(timeout), 4'h0, 12'(keepalive)};
  endfunction

  function automatic logic [31:0] with_state(input logic [31:0] control, input int p, input logic [1:0] state);
    logic [31:0] result;

    result           = control;
    result[2*p +: 2] = state;
    return result;
  endfunction

  task automatic link_cycles(input int count);
    repeat (count) @(negedge clk_link);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  task automatic random_phase();
    #($urandom_range(1249) * 1ps);
  endtask

  task automatic open_window(input int pair);
    window[pair]               = 1'b1;
    reset_window[2 * pair]     = 1'b1;
    reset_window[2 * pair + 1] = 1'b1;
  endtask

  task automatic close_window(input int pair);
    window[pair]               = 1'b0;
    reset_window[2 * pair]     = 1'b0;
    reset_window[2 * pair + 1] = 1'b0;
  endtask

  // Both resets together, each for its minimum length
  task automatic reset_both();
    window       = 3'b111;
    reset_window = 6'h3F;
    random_phase();
    rst_link_n = 1'b0;
    rst_fab_n  = 1'b0;
    scramble   = 1'b0;
    checking   = 1'b1;
    #(LINK_RESET_MIN * 1ns);
    rst_link_n = 1'b1;
    #((FAB_RESET_MIN - LINK_RESET_MIN) * 1ns);
    rst_fab_n  = 1'b1;
  endtask

  task automatic reset_link();
    window       = 3'b111;
    reset_window = 6'h3F;
    length_due   = '{default: 1};
    random_phase();
    rst_link_n = 1'b0;
    #(LINK_RESET_MIN * 1ns);
    rst_link_n = 1'b1;
  endtask

  // Registers read in the first cycles after the reset may still be in reset
  task automatic reset_fabric();
    random_phase();
    rst_fab_n = 1'b0;
    #(FAB_RESET_MIN * 1ns);
    rst_fab_n = 1'b1;
    fab_cycles(4);
  endtask

  task automatic reset_fabric_now();
    rst_fab_n = 1'b0;
    #(FAB_RESET_MIN * 1ns);
    rst_fab_n = 1'b1;
    fab_cycles(4);
  endtask

  // A pair is up when both ends have sent a flit other than init after
  // their last init flit, and no init flit has followed for a while
  function automatic bit pair_up(input int pair, input longint since);
    for (int p = 2 * pair; p <= 2 * pair + 1; p++) begin
      if (last_init[p] <= since || last_other[p] <= last_init[p] || cycle - last_init[p] < SETTLE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_pairs_up(input logic [2:0] pairs, input longint since, input string what);
    longint deadline;

    deadline = cycle + 2000;
    for (int pair = 0; pair < 3; pair++) begin
      while (pairs[pair] && !pair_up(pair, since) && cycle < deadline) begin
        @(negedge clk_link);
      end
      if (pairs[pair] && !pair_up(pair, since)) begin
        fail($sformatf("link of ports %0d and %0d not up after %s", 2 * pair, 2 * pair + 1, what));
      end
    end

    // A pair that failed stays open, so that its failure is reported once
    for (int pair = 0; pair < 3; pair++) begin
      if (pairs[pair] && pair_up(pair, since)) begin
        close_window(pair);
      end
    end
  endtask

  task automatic bring_up();
    reset_both();
    wait_pairs_up(3'b111, 0, "reset");
  endtask

  task automatic traffic(input logic [5:0] ports, input bit on);
    for (int p = 0; p < 6; p++) begin
      if (ports[p]) begin
        source_enable[p] = on;
      end
    end
  endtask

  // Stop the sources and wait until every flit they sent has been delivered
  task automatic drain(input logic [5:0] ports);
    longint deadline;
    bit     busy;

    traffic(ports, 0);
    deadline = cycle + 3000;
    do begin
      link_cycles(8);
      busy = 0;
      for (int p = 0; p < 6; p++) begin
        if (ports[p] && (outstanding[p ^ 1] != 0 || partial[p ^ 1])) begin
          busy = 1;
        end
      end
    end while (busy && cycle < deadline);
    for (int p = 0; p < 6; p++) begin
      if (ports[p] && outstanding[p ^ 1] != 0) begin
        fail($sformatf("%0d flits from port %0d not delivered", outstanding[p ^ 1], p));
      end
    end

    // Every credit back, so every channel ready again
    deadline = cycle + 200;
    do begin
      link_cycles(1);
      busy = 0;
      for (int p = 0; p < 6; p++) begin
        if (ports[p] && !window[p / 2] && fab_tx_ready[p] != 4'hF) begin
          busy = 1;
        end
      end
    end while (busy && cycle < deadline);
    for (int p = 0; p < 6; p++) begin
      if (ports[p] && !window[p / 2] && fab_tx_ready[p] != 4'hF) begin
        fail($sformatf("port %0d has transmit ready %b when idle with every flit delivered", p, fab_tx_ready[p]));
      end
    end
  endtask

  task automatic inject(input int p, input int kind, input logic [1:0] kind_type, input int skip,
                        input int beat, input int seq);
    fault_kind[p] = kind;
    fault_type[p] = kind_type;
    fault_skip[p] = skip;
    fault_beat[p] = beat;
    fault_seq[p]  = seq;
    fault_request[p]++;
  endtask

  task automatic wait_injected(input int p, input int earlier);
    longint deadline;

    deadline = cycle + 3000;
    while (faults_done[p] == earlier && cycle < deadline) begin
      @(negedge clk_link);
    end
    if (faults_done[p] == earlier) begin
      fail($sformatf("fault on the channel from port %0d never applied", p));
    end
  endtask

  // Inject a fault and wait until it has hit a flit
  task automatic hit(input int p, input int kind, input logic [1:0] kind_type, input int skip,
                     input int beat, input int seq);
    int earlier;

    earlier = faults_done[p];
    inject(p, kind, kind_type, skip, beat, seq);
    wait_injected(p, earlier);
  endtask

  // Spacing of flit starts on an idle link, each start a credit-only flit.
  // Flits in the first cycles may still carry changed credits, so they are
  // not counted.
  task automatic expect_keepalive(input int p, input int interval, input int intervals);
    longint deadline;
    int     seen;
    int     measured;

    link_cycles(SETTLE);
    deadline = cycle + longint'((intervals + 2) * (interval + 32));
    seen     = starts[p];
    measured = -1;
    while (measured < intervals && cycle < deadline) begin
      @(negedge clk_link);
      if (starts[p] != seen) begin
        seen = starts[p];
        if (start_type[p] != TYPE_CREDIT) begin
          fail($sformatf("port %0d sends a type %0d flit on an idle link", p, start_type[p]));
        end else if (measured >= 0 && start_interval[p] != longint'(interval)) begin
          fail($sformatf("port %0d keep-alive after %0d cycles, expected %0d", p, start_interval[p], interval));
        end
        measured++;
      end
    end
    if (measured < intervals) begin
      fail($sformatf("port %0d sent %0d keep-alive intervals of %0d expected", p, measured < 0 ? 0 : measured, intervals));
    end
  endtask

  // Wait until no power sequence runs and the applied states are as asked
  task automatic wait_power(input logic [31:0] control, input string what);
    logic [31:0] status;
    longint      deadline;

    deadline = cycle + 6000;
    do begin
      u_ahb.read(PWR_STATUS, status);
    end while ((status[21:16] != '0 || status[11:0] != control[11:0]) && cycle < deadline);
    if (status !== {16'h0, 4'h0, control[11:0]}) begin
      fail($sformatf("PWR_STATUS %h after %s, expected %h", status, what, control[11:0]));
    end
  endtask

  task automatic expect_busy(input int p, input string what);
    logic [31:0] status;

    u_ahb.read(PWR_STATUS, status);
    if (!status[16 + p]) begin
      fail($sformatf("PWR_STATUS %h shows port %0d idle right after %s", status, p, what));
    end
  endtask

  // LINK_STATUS sampled on the bus between other accesses
  bit           watching     = 0;
  logic [5:0]   link_seen    = '0;
  int           link_rises   [6];
  int           link_falls   [6];

  task automatic watch_links();
    logic [31:0] status;

    for (int p = 0; p < 6; p++) begin
      link_rises[p] = 0;
      link_falls[p] = 0;
    end
    u_ahb.read(LINK_STATUS, status);
    link_seen = status[5:0];
    while (watching) begin
      u_ahb.read(LINK_STATUS, status);
      for (int p = 0; p < 6; p++) begin
        if (status[p] && !link_seen[p]) begin
          link_rises[p]++;
        end
        if (!status[p] && link_seen[p]) begin
          link_falls[p]++;
        end
      end
      link_seen = status[5:0];
    end
  endtask

  task automatic expect_link_changes(input int p, input int falls, input int rises, input string what);
    if (link_falls[p] != falls || link_rises[p] != rises) begin
      fail($sformatf("port %0d link went down %0d and up %0d times during %s, expected %0d and %0d",
                     p, link_falls[p], link_rises[p], what, falls, rises));
    end
  endtask

  // Reads of random registers, to place resets among bus transfers
  bit           bus_noise = 0;

  task automatic make_bus_noise();
    logic [31:0] data;
    logic [11:0] address;

    while (bus_noise) begin
      case ($urandom_range(3))
        0:       address = PWR_CTRL;
        1:       address = PWR_STATUS;
        2:       address = LINK_STATUS;
        default: address = port_register($urandom_range(5), 12'(4 * $urandom_range(3)));
      endcase
      u_ahb.read(address, data);
    end
  endtask

  task automatic expect_register_defaults(input string what);
    u_ahb.expect_read(PWR_CTRL, ALL_AUTO, {"PWR_CTRL after ", what});
    for (int p = 0; p < 6; p++) begin
      u_ahb.expect_read(port_register(p, CFG), CFG_RESET, $sformatf("PORT%0d_CFG after %s", p, what));
    end
  endtask

  task automatic expect_counters_zero(input string what);
    for (int p = 0; p < 6; p++) begin
      u_ahb.expect_read(port_register(p, CRC_ERR), '0, $sformatf("PORT%0d_CRC_ERR after %s", p, what));
      u_ahb.expect_read(port_register(p, NAK), '0, $sformatf("PORT%0d_NAK after %s", p, what));
      u_ahb.expect_read(port_register(p, REPLAY), '0, $sformatf("PORT%0d_REPLAY after %s", p, what));
    end
  endtask

  // Next init flit that port p starts on its PHY, with its echo valid or
  // not. Both waits end on the falling edge, so that a change the caller
  // makes next reaches the channel before the following flit start.
  task automatic wait_init_sent(input int p, input bit echo_valid, input string what);
    longint deadline;
    bit     seen;

    deadline = cycle + 1000;
    seen     = 0;
    while (!seen && cycle < deadline) begin
      @(posedge clk_link);
      seen = phy_tx_valid[p] && phy_tx_sof[p] && phy_tx_data[p][1:0] == TYPE_INIT
             && phy_tx_data[p][23] == echo_valid;
    end
    if (!seen) begin
      fail($sformatf("port %0d sent no init flit with the echo %0s %s", p, echo_valid ? "valid" : "invalid", what));
    end
    @(negedge clk_link);
  endtask

  task automatic wait_other_sent(input int p, input string what);
    longint deadline;
    bit     seen;

    deadline = cycle + 1000;
    seen     = 0;
    while (!seen && cycle < deadline) begin
      @(posedge clk_link);
      seen = phy_tx_valid[p] && phy_tx_sof[p] && phy_tx_data[p][1:0] != TYPE_INIT;
    end
    if (!seen) begin
      fail($sformatf("port %0d sent only init flits %s", p, what));
    end
    @(negedge clk_link);
  endtask

  task automatic restart_port(input int p, input string what);
    u_ahb.write(PWR_CTRL, with_state(ALL_AUTO, p, OFF));
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    wait_power(ALL_AUTO, what);
  endtask

  task automatic expect_new_sessions(input logic [3:0] previous [6], input string what);
    for (int p = 0; p < 6; p++) begin
      if (session[p] == previous[p]) begin
        fail($sformatf("port %0d starts session %0d again after %s, but consecutive sessions of a port must differ",
                       p, session[p], what));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Every port at line rate on every channel
  task automatic test_workload();
    longint earlier [6];
    real    rate;
    real    lowest;
    int     latency;

    limit = 12000;
    bring_up();

    traffic(6'h3F, 1);
    link_cycles(400);
    latency_on = 1'b1;

    // Data beats in a window
    for (int p = 0; p < 6; p++) begin
      earlier[p] = data_beats[p];
    end
    link_cycles(WINDOW);
    lowest = 1.0e9;
    for (int p = 0; p < 6; p++) begin
      rate = real'(data_beats[p] - earlier[p]) * 256.0 / (real'(WINDOW) * LINK_PERIOD);
      $display("port %0d transmits %.2f Gb/s", p, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end

    drain(6'h3F);
    latency_on = 1'b0;

    latency = 0;
    for (int p = 0; p < 6; p++) begin
      if (delivered[p] < 100) begin
        fail($sformatf("port %0d delivered only %0d flits", p, delivered[p]));
      end
      if (max_latency[p] > latency) begin
        latency = max_latency[p];
      end
    end

    $display("FIGURE port_gbps %.2f", lowest);
    $display("FIGURE rx_latency_cycles %0d", latency);
  endtask

  // Last flit of a burst lost whole, so that only the replay timer recovers
  // it. The timer may start when the framer writes the flit, up to 12 cycles
  // before its first beat leaves.
  task automatic lose_whole_flit(input int p, input int timeout);
    int         earlier;
    longint     sent;
    longint     deadline;
    logic [7:0] seq;
    bit         seen;

    drain(6'(1 << p));
    source_limit[p] = committed[p] + 1;
    earlier = faults_done[p];
    inject(p, CUT, TYPE_DATA, 0, 0, -1);
    traffic(6'(1 << p), 1);
    wait_injected(p, earlier);
    sent = last_start[p];
    seq  = 8'(hit_seq[p]);

    deadline = cycle + timeout + 200;
    seen     = 0;
    while (!seen && cycle < deadline) begin
      @(posedge clk_link);
      seen = phy_tx_valid[p] && phy_tx_sof[p] && phy_tx_data[p][1:0] == TYPE_DATA && phy_tx_data[p][15:8] == seq;
    end
    if (!seen) begin
      fail($sformatf("port %0d never replays flit %0d lost whole", p, seq));
    end else if (cycle - sent < longint'(timeout - 12) || cycle - sent > longint'(timeout + 8)) begin
      fail($sformatf("port %0d replays flit %0d lost whole after %0d cycles with a timeout of %0d",
                     p, seq, cycle - sent, timeout));
    end

    drain(6'(1 << p));
    source_limit[p] = -1;
  endtask

  task automatic read_counters(input int p, output logic [31:0] counts [3]);
    u_ahb.read(port_register(p, CRC_ERR), counts[0]);
    u_ahb.read(port_register(p, NAK), counts[1]);
    u_ahb.read(port_register(p, REPLAY), counts[2]);
  endtask

  task automatic expect_counters(input int p, input logic [31:0] previous [3], input int crc_errors,
                                 input int naks, input int replays, input string what);
    logic [31:0] current [3];

    read_counters(p, current);
    if (current[0] - previous[0] != 32'(crc_errors) || current[1] - previous[1] != 32'(naks)
        || current[2] - previous[2] != 32'(replays)) begin
      fail($sformatf("port %0d counted %0d bad chunks, %0d naks and %0d replays in %s, expected %0d, %0d and %0d",
                     p, current[0] - previous[0], current[1] - previous[1], current[2] - previous[2], what,
                     crc_errors, naks, replays));
    end
  endtask

  // Port r naks a data flit and the nak is lost on the way, so r stays in
  // the nak state until the sender's replay timer expires. A credit-only flit
  // that fails in chunk 2 meanwhile must start no new nak. The keep-alive of
  // r is set to 0 so that its next flit is the nak.
  task automatic fail_in_nak_state(input int r);
    int          s;
    int          earlier;
    logic [31:0] receiver [3];
    logic [31:0] sender   [3];

    s = r ^ 1;
    drain(6'(3 << (r & 6)));
    u_ahb.write(port_register(r, CFG), cfg_value(0, 150));
    u_ahb.write(port_register(s, CFG), cfg_value(64, 200));
    fab_cycles(16);
    read_counters(r, receiver);
    read_counters(s, sender);

    source_limit[s] = committed[s] + 1;
    earlier = faults_done[s];
    inject(s, FLIP, TYPE_DATA, 0, 2, -1);
    traffic(6'(1 << s), 1);
    wait_injected(s, earlier);
    inject(r, FLIP, TYPE_CREDIT, 0, 0, -1);
    hit(s, FLIP, TYPE_CREDIT, 0, 4, -1);
    drain(6'(1 << s));
    source_limit[s] = -1;
    link_cycles(40);

    expect_counters(r, receiver, 2, 1, 0, $sformatf("a second error while port %0d naks", r));
    expect_counters(s, sender, 1, 1, 1, $sformatf("a second error while port %0d naks", r));
    u_ahb.write(port_register(r, CFG), cfg_value(256, 150));
    u_ahb.write(port_register(s, CFG), cfg_value(256, 150));
    fab_cycles(16);
  endtask

  // Every error case on the two links of one pair
  task automatic errors_on_pair(input int pair);
    int a;
    int b;
    int earlier;

    a = 2 * pair;
    b = a + 1;

    // Every beat position with the fabric ready
    for (int beat = 0; beat < 8; beat++) begin
      hit(a, FLIP, TYPE_DATA, 2, beat, -1);
      link_cycles(80);
      hit(b, FLIP, TYPE_DATA, 2, 7 - beat, -1);
      link_cycles(80);
    end

    // Error in the replayed copy itself
    for (int p = a; p <= b; p++) begin
      hit(p, FLIP, TYPE_DATA, 1, 4, -1);
      hit(p, FLIP, TYPE_DATA, 0, 6, hit_seq[p]);
      link_cycles(100);
    end

    // Cut flits
    hit(a, CUT, TYPE_DATA, 2, 3, -1);
    link_cycles(80);
    hit(b, CUT, TYPE_DATA, 2, 6, -1);
    link_cycles(80);
    hit(b, CUT, TYPE_DATA, 2, 1, -1);
    link_cycles(80);
    hit(a, CUT, TYPE_DATA, 2, 5, -1);
    link_cycles(80);

    // Fabric flits that end early
    for (int length = 1; length < 4; length++) begin
      malformed_length[a] = length;
      malformed_request[a]++;
      malformed_length[b] = length;
      malformed_request[b]++;
      link_cycles(40);
    end

    // Every beat position with the fabric stalled
    sink_stall[a] = 1'b1;
    sink_stall[b] = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      hit(a + beat % 2, FLIP, TYPE_DATA, 2, beat, -1);
      link_cycles(120);
    end
    hit(a, CUT, TYPE_DATA, 1, 5, -1);
    link_cycles(120);
    hit(b, CUT, TYPE_DATA, 1, 2, -1);
    link_cycles(120);
    sink_stall[a] = 1'b0;
    sink_stall[b] = 1'b0;

    // One channel blocked at each port while the others pass it
    sink_blocked[a] = 4'(1 << ((a + 2) % 4));
    sink_blocked[b] = 4'(1 << ((b + 2) % 4));
    link_cycles(200);
    earlier = delivered[a] + delivered[b];
    link_cycles(400);
    if (delivered[a] + delivered[b] - earlier < 40) begin
      fail($sformatf("%0d flits pass a blocked channel at ports %0d and %0d in 400 cycles",
                     delivered[a] + delivered[b] - earlier, a, b));
    end
    sink_blocked[a] = 4'h0;
    sink_blocked[b] = 4'h0;

    lose_whole_flit(a, 150);
    lose_whole_flit(b, 150);

    // Credit-only flit corrupted while nothing is unacknowledged
    for (int p = a; p <= b; p++) begin
      drain(6'(3 << a));
      hit(p, FLIP, TYPE_CREDIT, 0, 2, -1);
      link_cycles(100);
      traffic(6'(3 << a), 1);
      link_cycles(150);
    end
    drain(6'(3 << a));

    fail_in_nak_state(a);
    fail_in_nak_state(b);
  endtask

  int pairs_done = 0;

  // Corrupted, cut and lost flits on every link
  task automatic test_errors();
    limit = 16000;
    bring_up();

    for (int p = 0; p < 6; p++) begin
      u_ahb.write(port_register(p, CFG), cfg_value(256, 150));
      source_noise[p] = 1'b1;
    end
    traffic(6'h3F, 1);
    replay_figure = 1;
    link_cycles(200);

    // The pairs share one forked body. Three separate forked calls would
    // each inline every task they use and swell the build, and a wait fork
    // here does not compile.
    pairs_done = 0;
    for (int pair = 0; pair < 3; pair++) begin
      fork
        automatic int number = pair;
        begin
          errors_on_pair(number);
          pairs_done++;
        end
      join_none
    end
    while (pairs_done < 3) begin
      @(negedge clk_link);
    end

    for (int p = 0; p < 6; p++) begin
      if (discarded[p] != 3) begin
        fail($sformatf("source %0d discarded %0d short flits, expected 3", p, discarded[p]));
      end
    end
    if (replays_timed == 0) begin
      fail("no replay was timed");
    end
    $display("FIGURE replay_latency_cycles %0d", replay_latency);
  endtask

  // Ports 0 and 1 at line rate, the others idle, the mesh holding
  task automatic test_partial();
    limit = 8000;
    mesh_random = 0;
    bring_up();

    traffic(6'h03, 1);
    fork
      link_cycles(2600);
      expect_keepalive(2, 256, 2);
      expect_keepalive(3, 256, 2);
      expect_keepalive(4, 256, 2);
      expect_keepalive(5, 256, 2);
    join
    drain(6'h03);
  endtask

  // Every link up with no payload
  task automatic test_idle();
    longint earlier [6];

    limit = 6000;
    mesh_random = 0;
    bring_up();

    for (int p = 0; p < 6; p++) begin
      earlier[p] = data_beats[p];
    end
    fork
      expect_keepalive(0, 256, 3);
      expect_keepalive(1, 256, 3);
      expect_keepalive(2, 256, 3);
      expect_keepalive(3, 256, 3);
      expect_keepalive(4, 256, 3);
      expect_keepalive(5, 256, 3);
    join
    for (int p = 0; p < 6; p++) begin
      if (data_beats[p] != earlier[p]) begin
        fail($sformatf("port %0d sent data on an idle link", p));
      end
    end
  endtask

  // Port 2 to port 3 only: acknowledges and credits return in credit-only flits
  task automatic test_one_way();
    longint sent;
    longint returned;

    limit = 8000;
    bring_up();

    traffic(6'h04, 1);
    link_cycles(400);
    sent     = data_beats[2];
    returned = data_beats[3];
    link_cycles(WINDOW);
    sent     = data_beats[2] - sent;
    returned = data_beats[3] - returned;
    $display("port 2 sends %0d data beats in %0d cycles", sent, WINDOW);
    if (sent != longint'(WINDOW)) begin
      fail($sformatf("one-way traffic below line rate: %0d data beats in %0d cycles", sent, WINDOW));
    end
    if (returned != 0) begin
      fail("port 3 sent data flits with its source idle");
    end

    // One channel alone, which needs the shared credits back in time
    source_vcs[2] = 4'b0001;
    link_cycles(200);
    sent = data_beats[2];
    link_cycles(WINDOW / 2);
    sent = data_beats[2] - sent;
    $display("port 2 sends %0d data beats in %0d cycles on one channel", sent, WINDOW / 2);
    if (sent != longint'(WINDOW / 2)) begin
      fail($sformatf("one-way traffic on one channel below line rate: %0d data beats in %0d cycles", sent, WINDOW / 2));
    end

    drain(6'h04);
  endtask

  // Every fabric receive port blocked, so that each sender fills the far
  // receive buffer with its reserved credit on every channel and the 12
  // shared ones. Two rounds take the shared limits past 32, after which the
  // idle links must carry only the keep-alive.
  task automatic test_credits();
    limit = 12000;
    bring_up();

    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 6; p++) begin
        sink_blocked[p] = 4'hF;
      end
      traffic(6'h3F, 1);
      link_cycles(300);
      for (int p = 0; p < 6; p++) begin
        if (outstanding[p ^ 1] != 16 || held[p ^ 1][0] == 0 || held[p ^ 1][1] == 0
            || held[p ^ 1][2] == 0 || held[p ^ 1][3] == 0) begin
          fail($sformatf("port %0d holds %0d %0d %0d %0d flits from port %0d on its channels, expected 16 with every channel used",
                         p ^ 1, held[p ^ 1][0], held[p ^ 1][1], held[p ^ 1][2], held[p ^ 1][3], p));
        end
        if (fab_tx_ready[p] != 4'h0) begin
          fail($sformatf("port %0d has transmit ready %b with every credit used", p, fab_tx_ready[p]));
        end
      end
      traffic(6'h3F, 0);
      for (int p = 0; p < 6; p++) begin
        sink_blocked[p] = 4'h0;
      end
      drain(6'h3F);
    end

    fork
      expect_keepalive(0, 256, 2);
      expect_keepalive(1, 256, 2);
      expect_keepalive(2, 256, 2);
      expect_keepalive(3, 256, 2);
      expect_keepalive(4, 256, 2);
      expect_keepalive(5, 256, 2);
    join
  endtask

  // Port 2 turned OFF in mid-traffic and back to AUTO
  task automatic test_off_on();
    logic [31:0] control;
    logic [31:0] status;
    longint      since;
    int          earlier [6];

    limit = 14000;
    bring_up();

    traffic(6'h0F, 1);
    link_cycles(300);
    watching = 1;
    fork
      watch_links();
    join_none
    fab_cycles(8);

    // OFF, with a configuration write during the sequence
    open_window(1);
    control = with_state(ALL_AUTO, 2, OFF);
    u_ahb.write(PWR_CTRL, control);
    expect_busy(2, "the write of OFF");
    u_ahb.write(port_register(2, CFG), cfg_value(100, 512));
    wait_power(control, "turning port 2 OFF");
    quiet[2] = 1'b1;
    u_ahb.expect_read(port_register(2, CFG), cfg_value(100, 512), "PORT2_CFG written during the sequence");
    link_cycles(300);
    u_ahb.read(LINK_STATUS, status);
    if (status[3:2] != 2'b10) begin
      fail($sformatf("LINK_STATUS %h with port 2 OFF and port 3 on", status));
    end

    // Back to AUTO
    quiet[2] = 1'b0;
    since = cycle;
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    expect_busy(2, "the write of AUTO");
    wait_power(ALL_AUTO, "turning port 2 back to AUTO");
    wait_pairs_up(3'b010, since, "port 2 back to AUTO");
    for (int p = 0; p < 6; p++) begin
      earlier[p] = delivered[p];
    end
    link_cycles(400);
    watching = 0;
    fab_cycles(6);

    for (int p = 0; p < 4; p++) begin
      if (delivered[p] <= earlier[p]) begin
        fail($sformatf("no traffic to port %0d after port 2 returns", p));
      end
    end
    expect_link_changes(0, 0, 0, "OFF and AUTO on port 2");
    expect_link_changes(1, 0, 0, "OFF and AUTO on port 2");
    expect_link_changes(2, 1, 1, "OFF and AUTO on port 2");
    expect_link_changes(3, 1, 1, "OFF and AUTO on port 2");

    // Keep-alive from the configuration written during the sequence
    drain(6'h0F);
    fork
      expect_keepalive(2, 100, 2);
      expect_keepalive(3, 256, 1);
    join
  endtask

  // Each reset alone and both together, in traffic and bus transfers
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] control;
    logic [3:0]  previous [6];
    longint      since;
    bit          error;
    bit          disturbed;

    limit = 40000;

    // Random inputs before the first reset
    scramble = 1'b1;
    link_cycles(20);
    bring_up();

    u_ahb.write(port_register(0, CFG), cfg_value(200, 300));
    u_ahb.write(port_register(4, CFG), cfg_value(60, 512));
    u_ahb.write(port_register(5, CFG), cfg_value(70, 512));
    traffic(6'h0F, 1);

    // A counter to clear
    hit(4, FLIP, TYPE_CREDIT, 0, 3, -1);
    link_cycles(60);
    u_ahb.expect_read(port_register(5, CRC_ERR), 32'd1, "PORT5_CRC_ERR after one bad chunk");

    // rst_link_n alone
    bus_noise = 1;
    fork
      make_bus_noise();
    join_none
    link_cycles($urandom_range(400, 100));
    previous = session;
    since    = cycle;
    reset_link();
    wait_pairs_up(3'b111, since, "rst_link_n alone");
    expect_new_sessions(previous, "rst_link_n alone");
    bus_noise = 0;
    u_ahb.expect_read(PWR_CTRL, ALL_AUTO, "PWR_CTRL after rst_link_n");
    u_ahb.expect_read(port_register(0, CFG), cfg_value(200, 300), "PORT0_CFG after rst_link_n");
    u_ahb.expect_read(port_register(4, CFG), cfg_value(60, 512), "PORT4_CFG after rst_link_n");
    u_ahb.expect_read(port_register(5, CFG), cfg_value(70, 512), "PORT5_CFG after rst_link_n");
    expect_counters_zero("rst_link_n");
    fork
      expect_keepalive(4, 60, 2);
      expect_keepalive(5, 70, 2);
    join

    // rst_fab_n alone, with port 0 ON, port 2 in BIST and port 4 OFF
    open_window(1);
    open_window(2);
    control = with_state(with_state(with_state(ALL_AUTO, 0, ON), 2, BIST), 4, OFF);
    u_ahb.write(PWR_CTRL, control);
    wait_power(control, "ON, BIST and OFF");
    quiet = 6'b010100;
    bus_noise = 1;
    fork
      make_bus_noise();
    join_none
    link_cycles($urandom_range(300, 50));
    since = cycle;
    @(posedge clk_fab);
    #(0.1ns);
    rst_fab_n = 1'b0;
    bus_noise = 0;
    #(FAB_RESET_MIN * 1ns);
    rst_fab_n = 1'b1;
    quiet     = 6'b000000;

    // An access in the first cycle after the reset
    u_ahb.access(1'b1, port_register(1, CFG), 3'd2, cfg_value(90, 512), data, error, disturbed);
    if (error) begin
      fail("ERROR response to a write in the first cycle after rst_fab_n");
    end
    wait_pairs_up(3'b110, since, "ports 2 and 4 leaving BIST and OFF through rst_fab_n");
    wait_power(ALL_AUTO, "rst_fab_n");
    u_ahb.expect_read(PWR_CTRL, ALL_AUTO, "PWR_CTRL after rst_fab_n");
    u_ahb.expect_read(BIST_STATUS, '0, "BIST_STATUS after rst_fab_n");
    for (int p = 0; p < 6; p++) begin
      if (p != 1) begin
        u_ahb.expect_read(port_register(p, CFG), CFG_RESET, $sformatf("PORT%0d_CFG after rst_fab_n", p));
      end
    end
    u_ahb.read(port_register(1, CFG), data);
    if (data != CFG_RESET && data != cfg_value(90, 512)) begin
      fail($sformatf("PORT1_CFG %h after a write in the first cycle after rst_fab_n", data));
    end
    fork
      expect_keepalive(4, 256, 1);
      expect_keepalive(5, 256, 1);
    join

    // Both together
    bus_noise = 1;
    fork
      make_bus_noise();
    join_none
    link_cycles($urandom_range(300, 50));
    since = cycle;
    reset_both();
    bus_noise = 0;
    wait_pairs_up(3'b111, since, "both resets");
    expect_register_defaults("both resets");
    expect_counters_zero("both resets");

    // A reset in each cycle of a configuration handshake on port 4
    for (int offset = 0; offset < 10; offset++) begin
      u_ahb.write(port_register(4, CFG), cfg_value(48, 512));
      fab_cycles(offset);
      reset_fabric();
      u_ahb.expect_read(port_register(4, CFG), CFG_RESET, $sformatf("PORT4_CFG after rst_fab_n at offset %0d", offset));
      if (offset % 5 == 0) begin
        expect_keepalive(4, 256, 1);
      end
      u_ahb.write(port_register(4, CFG), cfg_value(40 + offset, 512));
      fab_cycles(16);
      expect_keepalive(4, 40 + offset, 2);

      u_ahb.write(port_register(4, CFG), cfg_value(56 + offset, 512));
      fab_cycles(offset);
      previous = session;
      since    = cycle;
      reset_link();
      wait_pairs_up(3'b111, since, $sformatf("rst_link_n at offset %0d", offset));
      expect_new_sessions(previous, $sformatf("rst_link_n at offset %0d", offset));
      u_ahb.expect_read(port_register(4, CFG), cfg_value(56 + offset, 512), $sformatf("PORT4_CFG after rst_link_n at offset %0d", offset));
      expect_keepalive(4, 56 + offset, 2);
    end

    drain(6'h0F);

    // Test mode
    // The reset pins bypass their synchronizers, so the fabric domain leaves
    // reset at the edge after rst_fab_n rises and takes a write whose address
    // phase meets that edge. Without test mode the same write falls in reset.
    // Traffic stays off, because the fabric chunk register holds a chunk only
    // through its clock gate, which test mode keeps open.
    test_mode = 1'b1;
    u_ahb.write(port_register(0, CFG), cfg_value(110, 512));
    u_ahb.write(port_register(1, CFG), cfg_value(120, 512));
    fab_cycles(4);
    @(posedge clk_fab);
    #(0.1ns);
    rst_fab_n = 1'b0;
    #(FAB_RESET_MIN * 1ns);
    fork
      u_ahb.access(1'b1, port_register(1, CFG), 3'd2, cfg_value(80, 512), data, error, disturbed);
      begin
        @(negedge clk_fab);
        #(0.1ns);
        rst_fab_n = 1'b1;
      end
    join
    if (error || disturbed) begin
      fail("write at the first edge after rst_fab_n in test mode not completed with OKAY");
    end
    u_ahb.expect_read(port_register(1, CFG), cfg_value(80, 512),
                      "PORT1_CFG written at the first edge after rst_fab_n in test mode");
    u_ahb.expect_read(port_register(0, CFG), CFG_RESET, "PORT0_CFG after rst_fab_n in test mode");
    u_ahb.expect_read(PWR_CTRL, ALL_AUTO, "PWR_CTRL after rst_fab_n in test mode");

    previous = session;
    since    = cycle;
    reset_link();
    wait_pairs_up(3'b111, since, "rst_link_n in test mode");
    expect_new_sessions(previous, "rst_link_n in test mode");
    expect_counters_zero("rst_link_n in test mode");
    u_ahb.expect_read(port_register(1, CFG), cfg_value(80, 512), "PORT1_CFG after rst_link_n in test mode");
    test_mode = 1'b0;
  endtask

  // Traffic on every link for a while, with every flit delivered afterwards
  task automatic expect_traffic(input string what);
    int earlier [6];

    for (int p = 0; p < 6; p++) begin
      earlier[p] = delivered[p];
    end
    traffic(6'h3F, 1);
    link_cycles(150);
    for (int p = 0; p < 6; p++) begin
      if (delivered[p] <= earlier[p]) begin
        fail($sformatf("no traffic to port %0d after %s", p, what));
      end
    end
    drain(6'h3F);
  endtask

  task automatic leave_bist(input string what);
    longint since;

    quiet = 6'b000000;
    since = cycle;
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    wait_power(ALL_AUTO, what);
    wait_pairs_up(3'b111, since, what);
  endtask

  // Memory test on every port, then stuck-at bits in the retry macros of
  // the even ports and in the receive macros of the odd ports. The fault
  // models act on every macro, so no data flit may be in flight meanwhile.
  task automatic test_bist();
    logic [31:0] control;
    logic [31:0] status;

    limit = 40000;
    bring_up();
    expect_traffic("reset");

    // Every port in BIST with good macros
    open_window(0);
    open_window(1);
    open_window(2);
    control = 32'h0000_0FFF;
    u_ahb.write(PWR_CTRL, control);
    expect_busy(0, "the write of BIST");
    wait_power(control, "BIST on every port");
    quiet = 6'h3F;
    wait_bist(6'h3F, "every port");
    u_ahb.expect_read(BIST_STATUS, 32'h3F3F, "BIST_STATUS of every port");
    u_ahb.read(LINK_STATUS, status);
    if (status[5:0] != 6'h00) begin
      fail($sformatf("LINK_STATUS %h with every port in BIST", status));
    end

    leave_bist("leaving BIST");
    u_ahb.expect_read(BIST_STATUS, 32'h3F3F, "BIST_STATUS after leaving BIST");
    expect_traffic("BIST");

    // Stuck-at 1 in every retry macro, even ports in BIST
    mem_fault_pkg::ram_fault_addr   = 9;
    mem_fault_pkg::ram_fault_bit    = 77;
    mem_fault_pkg::ram_fault_value  = 1'b1;
    mem_fault_pkg::ram_fault_enable = 1'b1;
    open_window(0);
    open_window(1);
    open_window(2);
    control = 32'h0000_0777;
    u_ahb.write(PWR_CTRL, control);
    wait_power(control, "BIST on the even ports");
    quiet = 6'b010101;
    u_ahb.read(BIST_STATUS, status);
    if ((status[5:0] & 6'b010101) != 6'b000000) begin
      fail($sformatf("BIST_STATUS %h keeps a done bit of a port back in BIST", status));
    end
    wait_bist(6'b010101, "the even ports with a stuck-at bit in the retry macros");
    u_ahb.expect_read(BIST_STATUS, 32'h2A3F, "BIST_STATUS with a stuck-at bit in the retry macros");
    mem_fault_pkg::ram_fault_enable = 1'b0;
    leave_bist("leaving BIST of the even ports");

    // Stuck-at 0 in every receive macro, odd ports in BIST
    mem_fault_pkg::rf_fault_addr   = 41;
    mem_fault_pkg::rf_fault_bit    = 13;
    mem_fault_pkg::rf_fault_value  = 1'b0;
    mem_fault_pkg::rf_fault_enable = 1'b1;
    open_window(0);
    open_window(1);
    open_window(2);
    control = 32'h0000_0DDD;
    u_ahb.write(PWR_CTRL, control);
    wait_power(control, "BIST on the odd ports");
    quiet = 6'b101010;
    wait_bist(6'b101010, "the odd ports with a stuck-at bit in the receive macros");
    u_ahb.expect_read(BIST_STATUS, 32'h003F, "BIST_STATUS with a stuck-at bit in the receive macros");
    mem_fault_pkg::rf_fault_enable = 1'b0;
    leave_bist("leaving BIST of the odd ports");
    u_ahb.expect_read(BIST_STATUS, 32'h003F, "BIST_STATUS after the faults");
    expect_traffic("the faulty BIST");
  endtask

  task automatic wait_bist(input logic [5:0] ports, input string what);
    logic [31:0] status;
    longint      deadline;

    deadline = cycle + 20000;
    do begin
      fab_cycles(16);
      u_ahb.read(BIST_STATUS, status);
    end while ((status[5:0] & ports) != ports && cycle < deadline);
    if ((status[5:0] & ports) != ports) begin
      fail($sformatf("BIST of %s not done: BIST_STATUS %h", what, status));
    end
  endtask

  // Reset values, access rules, counters and link status
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] read_only [21];
    logic [11:0] unmapped [13];
    int          size [5];
    longint      since;
    int          earlier;

    limit = 16000;
    reset_both();
    fab_cycles(4);

    // Reset values before any link is up
    u_ahb.expect_read(LINK_STATUS, '0, "LINK_STATUS out of reset");
    u_ahb.expect_read(PWR_CTRL, ALL_AUTO, "PWR_CTRL out of reset");
    u_ahb.expect_read(PWR_STATUS, ALL_AUTO, "PWR_STATUS out of reset");
    u_ahb.expect_read(BIST_STATUS, '0, "BIST_STATUS out of reset");
    expect_register_defaults("reset");
    expect_counters_zero("reset");
    wait_pairs_up(3'b111, 0, "reset");
    u_ahb.expect_read(LINK_STATUS, 32'h3F, "LINK_STATUS with every link up");

    // ON and back to AUTO, with no port reset
    u_ahb.write(PWR_CTRL, 32'hFFFF_FAAA);
    u_ahb.expect_read(PWR_CTRL, 32'h0000_0AAA, "PWR_CTRL with every port ON");
    wait_power(32'h0000_0AAA, "every port ON");
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    wait_power(ALL_AUTO, "every port back to AUTO");
    u_ahb.expect_read(LINK_STATUS, 32'h3F, "LINK_STATUS after ON and AUTO");

    // Configuration registers
    for (int p = 0; p < 6; p++) begin
      u_ahb.write(port_register(p, CFG), 32'hFFFF_FFFF);
      u_ahb.expect_read(port_register(p, CFG), CFG_MASK, $sformatf("PORT%0d_CFG", p));
      u_ahb.write(port_register(p, CFG), 32'hA5A5_A5A5);
      u_ahb.expect_read(port_register(p, CFG), 32'hA5A5_A5A5 & CFG_MASK, $sformatf("PORT%0d_CFG", p));
      u_ahb.write_then_read(port_register(p, CFG), 32'h5A5A_5A5A, data);
      if (data != (32'h5A5A_5A5A & CFG_MASK)) begin
        fail($sformatf("PORT%0d_CFG read right after its write gives %h", p, data));
      end
      u_ahb.write(port_register(p, CFG), CFG_RESET);
    end

    // Read-only registers ignore writes
    read_only[0] = PWR_STATUS;
    read_only[1] = BIST_STATUS;
    read_only[2] = LINK_STATUS;
    for (int p = 0; p < 6; p++) begin
      read_only[3 + 3 * p] = port_register(p, CRC_ERR);
      read_only[4 + 3 * p] = port_register(p, NAK);
      read_only[5 + 3 * p] = port_register(p, REPLAY);
    end
    foreach (read_only[i]) begin
      u_ahb.read(read_only[i], value);
      u_ahb.write(read_only[i], 32'hFFFF_FFFF);
      u_ahb.expect_read(read_only[i], value, $sformatf("read-only register %h after a write", read_only[i]));
    end

    // ERROR responses, which change nothing
    unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h110, 12'h11C, 12'h1C0, 12'h1E4,
                 12'h200, 12'h800, 12'hFFC, 12'h001, 12'h102, 12'h003};
    foreach (unmapped[i]) begin
      u_ahb.expect_error(unmapped[i], 3'd2, "an unmapped address");
    end
    size = '{0, 1, 3, 5, 7};
    foreach (size[i]) begin
      u_ahb.expect_error(PWR_CTRL, 3'(size[i]), "PWR_CTRL");
      u_ahb.expect_error(port_register(i, CFG), 3'(size[i]), "a PORTp_CFG");
      u_ahb.expect_error(LINK_STATUS, 3'(size[i]), "LINK_STATUS");
    end
    expect_register_defaults("ERROR responses");
    u_ahb.expect_read(PWR_STATUS, ALL_AUTO, "PWR_STATUS after ERROR responses");

    // Counters: four bad chunks from port 4 and one from port 5, one flit at a time
    for (int c = 0; c < 4; c++) begin
      source_limit[4] = committed[4] + 1;
      traffic(6'h10, 1);
      hit(4, FLIP, TYPE_DATA, 0, 2 * c + c % 2, -1);
      drain(6'h10);
    end
    source_limit[5] = committed[5] + 1;
    traffic(6'h20, 1);
    hit(5, FLIP, TYPE_DATA, 0, 7, -1);
    drain(6'h20);
    link_cycles(100);
    for (int p = 0; p < 6; p++) begin
      u_ahb.expect_read(port_register(p, CRC_ERR), p == 5 ? 32'd4 : p == 4 ? 32'd1 : 32'd0, $sformatf("PORT%0d_CRC_ERR", p));
      u_ahb.expect_read(port_register(p, NAK), p == 5 ? 32'd4 : p == 4 ? 32'd1 : 32'd0, $sformatf("PORT%0d_NAK", p));
      u_ahb.expect_read(port_register(p, REPLAY), p == 4 ? 32'd4 : p == 5 ? 32'd1 : 32'd0, $sformatf("PORT%0d_REPLAY", p));
    end

    // Keep-alive of 0 leaves an idle link silent
    u_ahb.write(port_register(4, CFG), cfg_value(0, 512));
    link_cycles(64);
    earlier = starts[4];
    link_cycles(600);
    if (starts[4] != earlier) begin
      fail($sformatf("port 4 sent %0d flits on an idle link with the keep-alive off", starts[4] - earlier));
    end
    u_ahb.write(port_register(4, CFG), CFG_RESET);

    // Link status with port 5 OFF, whose partner cannot tell
    open_window(2);
    value = with_state(ALL_AUTO, 5, OFF);
    u_ahb.write(PWR_CTRL, value);
    wait_power(value, "turning port 5 OFF");
    quiet[5] = 1'b1;
    fab_cycles(8);
    u_ahb.expect_read(LINK_STATUS, 32'h1F, "LINK_STATUS with port 5 OFF");
    quiet[5] = 1'b0;
    since = cycle;
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    wait_power(ALL_AUTO, "turning port 5 back to AUTO");
    wait_pairs_up(3'b100, since, "port 5 back to AUTO");
    u_ahb.expect_read(LINK_STATUS, 32'h3F, "LINK_STATUS with port 5 back");
    u_ahb.expect_read(port_register(5, CRC_ERR), '0, "PORT5_CRC_ERR after its reset");
    u_ahb.expect_read(port_register(4, REPLAY), 32'd4, "PORT4_REPLAY after its partner's reset");
  endtask

  // Both ends out of reset together over long channels, then one end alone,
  // then a port in UP restarted by an init flit that already echoes it
  task automatic test_session();
    int     earlier [6];
    longint since;
    longint restart;
    longint deadline;
    bit     up;

    limit = 16000;
    channel_delay[0] = 20;
    channel_delay[1] = 20;
    traffic(6'h03, 1);
    reset_both();
    watching = 1;
    fork
      watch_links();
    join_none
    wait_pairs_up(3'b111, 0, "reset with 20-cycle channels");
    for (int p = 0; p < 2; p++) begin
      earlier[p] = delivered[p];
    end
    link_cycles(600);
    watching = 0;
    fab_cycles(6);
    for (int p = 0; p < 2; p++) begin
      if (delivered[p] <= earlier[p]) begin
        fail($sformatf("no traffic to port %0d after the reset", p));
      end
      expect_link_changes(p, 0, 1, "the reset with 20-cycle channels");
    end

    // Port 0 OFF and at once back to AUTO
    watching = 1;
    fork
      watch_links();
    join_none
    fab_cycles(4);
    open_window(0);
    since = cycle;
    u_ahb.write(PWR_CTRL, with_state(ALL_AUTO, 0, OFF));
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    wait_power(ALL_AUTO, "OFF and AUTO on port 0");
    wait_pairs_up(3'b001, since, "port 0 reset alone");
    for (int p = 0; p < 2; p++) begin
      earlier[p] = delivered[p];
    end
    link_cycles(600);
    watching = 0;
    fab_cycles(6);
    for (int p = 0; p < 2; p++) begin
      if (delivered[p] <= earlier[p]) begin
        fail($sformatf("no traffic to port %0d after port 0 returns", p));
      end
      expect_link_changes(p, 1, 1, "the reset of port 0 alone");
    end
    drain(6'h03);

    // Port 2 up on a stale session of port 3. Port 2 holds flits in its
    // receive buffer while port 3 restarts twice, so after the first restart
    // it stays in INIT with the echo of port 3 but sends none of its own.
    // The init flits of port 3 after the second restart are spoiled on the
    // channel until port 2 has drained its buffer and come up.
    sink_blocked[2] = 4'hF;
    traffic(6'h08, 1);
    link_cycles(200);
    traffic(6'h08, 0);
    link_cycles(40);
    open_window(1);
    since = cycle;
    restart_port(3, "the first restart of port 3");
    wait_init_sent(3, 1, "after its first restart");
    link_cycles(40);
    spoil_inits[3] = 1'b1;
    restart_port(3, "the second restart of port 3");
    wait_init_sent(3, 0, "after its second restart");
    wait_init_sent(3, 1, "after its second restart");
    sink_blocked[2] = 4'h0;
    wait_other_sent(2, "after its receive buffer was released");

    // One good init flit of the second session, which echoes port 2, takes
    // port 2 back to INIT. Port 3 sends no further good one, so port 2 must
    // come up on that echo alone.
    spoil_inits[3] = 1'b0;
    wait_init_sent(3, 1, "with no init flit spoiled");
    spoil_inits[3] = 1'b1;
    wait_init_sent(2, 1, "on the new session of port 3");
    restart = cycle;
    deadline = cycle + 64;
    up = 0;
    while (!up && cycle < deadline) begin
      @(posedge clk_link);
      up = phy_tx_valid[2] && phy_tx_sof[2] && phy_tx_data[2][1:0] != TYPE_INIT;
    end
    if (!up) begin
      fail($sformatf("port 2 not up %0d cycles after its restart on an init flit that echoes it", cycle - restart));
    end
    spoil_inits[3] = 1'b0;
    wait_pairs_up(3'b010, since, "the restarts of port 3");
    expect_traffic("the restarts of port 3");
  endtask

  // Bring-up over channels of one to eight cycles, both ends and one end
  task automatic test_delays();
    longint since;

    limit = 40000;
    bring_up();
    traffic(6'h03, 1);

    for (int delay = 1; delay <= 8; delay++) begin
      channel_delay[0] = delay;
      channel_delay[1] = delay;
      since = cycle;
      reset_link();
      wait_pairs_up(3'b111, since, $sformatf("rst_link_n with %0d-cycle channels", delay));
      link_cycles(100);

      open_window(0);
      since = cycle;
      u_ahb.write(PWR_CTRL, with_state(ALL_AUTO, 0, OFF));
      u_ahb.write(PWR_CTRL, ALL_AUTO);
      wait_power(ALL_AUTO, "OFF and AUTO on port 0");
      wait_pairs_up(3'b001, since, $sformatf("port 0 reset alone with %0d-cycle channels", delay));
      link_cycles(100);
    end

    drain(6'h03);
  endtask

  // Port 0 turned ON in traffic, with rst_fab_n falling at steps of 0.4 ns
  // after the write, so that the reset meets the request before, during and
  // after its first cycle. Each step starts with rst_link_n, whose resent
  // request leaves the power toggle at 0, so that the request for ON raises
  // it and the fabric reset clears it again. A PORT1_CFG write follows with
  // another fabric reset one cycle later than the first, because the
  // configuration request starts a cycle after the write of the register.
  // The first reset leaves the configuration toggle of port 1 at 0.
  task automatic test_fab_reset_hold();
    int     earlier_lost      [6];
    int     earlier_delivered [6];
    longint since;
    int     delay;

    limit = 12000;
    bring_up();
    traffic(6'h0F, 1);

    for (int step = 0; step < 9; step++) begin
      delay = 200 + 400 * step;
      since = cycle;
      reset_link();
      wait_pairs_up(3'b111, since, $sformatf("rst_link_n before step %0d", step));
      link_cycles(20);
      for (int p = 0; p < 6; p++) begin
        earlier_lost[p]      = lost[p];
        earlier_delivered[p] = delivered[p];
      end
      since = cycle;

      u_ahb.write(PWR_CTRL, with_state(ALL_AUTO, 0, ON));
      #(delay * 1ps);
      reset_fabric_now();
      wait_power(ALL_AUTO, $sformatf("rst_fab_n %0d ps after the write of ON", delay));

      u_ahb.write(port_register(1, CFG), cfg_value(100 + step, 400));
      #((delay + 1250) * 1ps);
      reset_fabric_now();
      wait_power(ALL_AUTO, $sformatf("rst_fab_n %0d ps after the write of PORT1_CFG", delay + 1250));
      u_ahb.expect_read(port_register(1, CFG), CFG_RESET, $sformatf("PORT1_CFG after rst_fab_n %0d ps after its write", delay + 1250));

      // Links that stay up lose nothing
      link_cycles(60);
      for (int p = 0; p < 4; p++) begin
        if (last_init[p] > since) begin
          fail($sformatf("port %0d restarted its link on rst_fab_n %0d ps after the write, but a port that was ON stays up",
                         p, delay));
        end
        if (lost[p] != earlier_lost[p]) begin
          fail($sformatf("%0d flits to port %0d lost on rst_fab_n %0d ps after the write, but links that stay up lose none",
                         lost[p] - earlier_lost[p], p, delay));
        end
        if (delivered[p] <= earlier_delivered[p]) begin
          fail($sformatf("no traffic to port %0d through rst_fab_n %0d ps after the write", p, delay));
        end
      end
    end
    drain(6'h0F);
  endtask

  // Three bring-ups, the last two after rst_link_n alone
  task automatic test_epochs();
    logic [3:0] previous [6];
    longint     since;

    limit = 3000;
    bring_up();

    for (int round = 1; round <= 2; round++) begin
      previous = session;
      since    = cycle;
      reset_link();
      wait_pairs_up(3'b111, since, $sformatf("rst_link_n %0d", round));
      expect_new_sessions(previous, $sformatf("rst_link_n %0d", round));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  always @(posedge clk_link) begin
    if (cycle == limit) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin : main
    string test;
    int    total;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("albireo_d2d_tb run %s", test);

    case (test)
      "workload":       test_workload();
      "errors":         test_errors();
      "partial":        test_partial();
      "idle":           test_idle();
      "one_way":        test_one_way();
      "credits":        test_credits();
      "off_on":         test_off_on();
      "resets":         test_resets();
      "bist":           test_bist();
      "registers":      test_registers();
      "session":        test_session();
      "delays":         test_delays();
      "fab_reset_hold": test_fab_reset_hold();
      "epochs":         test_epochs();
      default:          fail({"unknown run ", test});
    endcase

    total = errors + u_ahb.errors;
    for (int p = 0; p < 6; p++) begin
      total += channel_errors[p] + source_errors[p] + sink_errors[p];
    end
    for (int p = 0; p < 6; p++) begin
      $display("port %0d received %0d flits, %0d lost to resets, %0d aborts", p, delivered[p], lost[p], aborts[p]);
    end
    $display("%0d link cycles", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  end

endmodule
