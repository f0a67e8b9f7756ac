// ===========================================================================
// albireo_d2d.sv  Six-port die-to-die adapter top level
// ===========================================================================

module albireo_d2d (
  input  logic         clk_link,
  input  logic         clk_fab,
  input  logic         rst_link_n,
  input  logic         rst_fab_n,

  // Port 0
  output logic [255:0] phy0_tx_data,
  output logic         phy0_tx_valid,
  output logic         phy0_tx_sof,
  input  logic [255:0] phy0_rx_data,
  input  logic         phy0_rx_valid,
  input  logic         phy0_rx_sof,
  input  logic [511:0] fab0_tx_data,
  input  logic         fab0_tx_valid,
  output logic [3:0]   fab0_tx_ready,
  input  logic [1:0]   fab0_tx_vc,
  input  logic         fab0_tx_last,
  output logic [511:0] fab0_rx_data,
  output logic         fab0_rx_valid,
  input  logic [3:0]   fab0_rx_ready,
  output logic [1:0]   fab0_rx_vc,
  output logic         fab0_rx_last,
  output logic         fab0_rx_abort,

  // Port 1
  output logic [255:0] phy1_tx_data,
  output logic         phy1_tx_valid,
  output logic         phy1_tx_sof,
  input  logic [255:0] phy1_rx_data,
  input  logic         phy1_rx_valid,
  input  logic         phy1_rx_sof,
  input  logic [511:0] fab1_tx_data,
  input  logic         fab1_tx_valid,
  output logic [3:0]   fab1_tx_ready,
  input  logic [1:0]   fab1_tx_vc,
  input  logic         fab1_tx_last,
  output logic [511:0] fab1_rx_data,
  output logic         fab1_rx_valid,
  input  logic [3:0]   fab1_rx_ready,
  output logic [1:0]   fab1_rx_vc,
  output logic         fab1_rx_last,
  output logic         fab1_rx_abort,

  // Port 2
  output logic [255:0] phy2_tx_data,
  output logic         phy2_tx_valid,
  output logic         phy2_tx_sof,
  input  logic [255:0] phy2_rx_data,
  input  logic         phy2_rx_valid,
  input  logic         phy2_rx_sof,
  input  logic [511:0] fab2_tx_data,
  input  logic         fab2_tx_valid,
  output logic [3:0]   fab2_tx_ready,
  input  logic [1:0]   fab2_tx_vc,
  input  logic         fab2_tx_last,
  output logic [511:0] fab2_rx_data,
  output logic         fab2_rx_valid,
  input  logic [3:0]   fab2_rx_ready,
  output logic [1:0]   fab2_rx_vc,
  output logic         fab2_rx_last,
  output logic         fab2_rx_abort,

  // Port 3
  output logic [255:0] phy3_tx_data,
  output logic         phy3_tx_valid,
  output logic         phy3_tx_sof,
  input  logic [255:0] phy3_rx_data,
  input  logic         phy3_rx_valid,
  input  logic         phy3_rx_sof,
  input  logic [511:0] fab3_tx_data,
  input  logic         fab3_tx_valid,
  output logic [3:0]   fab3_tx_ready,
  input  logic [1:0]   fab3_tx_vc,
  input  logic         fab3_tx_last,
  output logic [511:0] fab3_rx_data,
  output logic         fab3_rx_valid,
  input  logic [3:0]   fab3_rx_ready,
  output logic [1:0]   fab3_rx_vc,
  output logic         fab3_rx_last,
  output logic         fab3_rx_abort,

  // Port 4
  output logic [255:0] phy4_tx_data,
  output logic         phy4_tx_valid,
  output logic         phy4_tx_sof,
  input  logic [255:0] phy4_rx_data,
  input  logic         phy4_rx_valid,
  input  logic         phy4_rx_sof,
  input  logic [511:0] fab4_tx_data,
  input  logic         fab4_tx_valid,
  output logic [3:0]   fab4_tx_ready,
  input  logic [1:0]   fab4_tx_vc,
  input  logic         fab4_tx_last,
  output logic [511:0] fab4_rx_data,
  output logic         fab4_rx_valid,
  input  logic [3:0]   fab4_rx_ready,
  output logic [1:0]   fab4_rx_vc,
  output logic         fab4_rx_last,
  output logic         fab4_rx_abort,

  // Port 5
  output logic [255:0] phy5_tx_data,
  output logic         phy5_tx_valid,
  output logic         phy5_tx_sof,
  input  logic [255:0] phy5_rx_data,
  input  logic         phy5_rx_valid,
  input  logic         phy5_rx_sof,
  input  logic [511:0] fab5_tx_data,
  input  logic         fab5_tx_valid,
  output logic [3:0]   fab5_tx_ready,
  input  logic [1:0]   fab5_tx_vc,
  input  logic         fab5_tx_last,
  output logic [511:0] fab5_rx_data,
  output logic         fab5_rx_valid,
  input  logic [3:0]   fab5_rx_ready,
  output logic [1:0]   fab5_rx_vc,
  output logic         fab5_rx_last,
  output logic         fab5_rx_abort,

  // Mesh bus
  input  logic [575:0] mesh_in,
  output logic [575:0] mesh_out,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]  scan_out
);

  localparam int PORTS = 6;

  // ========================================================================
  // Resets
  // ========================================================================

  logic link_rst_n;
  logic fab_rst_n;
  logic fab_rst_link_n;
  logic link_rst_fab_n;

  rst_sync u_rst_link (
    .clk      (clk_link),
    .rst_n_in (rst_link_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  rst_sync u_rst_fab (
    .clk      (clk_fab),
    .rst_n_in (rst_fab_n),
    .test_mode(test_mode),
    .rst_n_out(fab_rst_n)
  );

  // Each reset seen by the other side of power control
  rst_sync u_rst_link_fab (
    .clk      (clk_fab),
    .rst_n_in (rst_link_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_fab_n)
  );

  rst_sync u_rst_fab_link (
    .clk      (clk_link),
    .rst_n_in (rst_fab_n),
    .test_mode(test_mode),
    .rst_n_out(fab_rst_link_n)
  );

  // ========================================================================
  // Mesh bus stages
  // ========================================================================

  logic [575:0] mesh_middle;

  mesh_stage u_mesh_s1 (
    .clk    (clk_fab),
    .bus_in (mesh_in),
    .bus_out(mesh_middle)
  );

  mesh_stage u_mesh_s2 (
    .clk    (clk_fab),
    .bus_in (mesh_middle),
    .bus_out(mesh_out)
  );

  // ========================================================================
  // Registers, power control and status
  // ========================================================================

  logic [PORTS-1:0][1:0]  request_state;
  logic [PORTS-1:0][11:0] keepalive_setting;
  logic [PORTS-1:0][11:0] replay_timeout_setting;
  logic [PORTS-1:0]       cfg_write;
  logic [PORTS-1:0][1:0]  applied_state;
  logic [PORTS-1:0]       busy;
  logic [PORTS-1:0]       bist_done_status;
  logic [PORTS-1:0]       bist_pass_status;
  logic [PORTS-1:0]       bist_done_sync;
  logic [PORTS-1:0]       bist_pass_sync;
  logic [PORTS-1:0]       link_up;
  logic [PORTS-1:0][15:0] crc_err_count;
  logic [PORTS-1:0][15:0] nak_count;
  logic [PORTS-1:0][15:0] replay_count;

  // Partition control and status
  logic [PORTS-1:0]       port_rst_n;
  logic [PORTS-1:0][1:0]  port_pwr_state;
  logic [PORTS-1:0][3:0]  port_pwr_epoch;
  logic [PORTS-1:0]       port_cfg_req;
  logic [PORTS-1:0]       port_cfg_ack;
  logic [PORTS-1:0][11:0] port_cfg_keepalive;
  logic [PORTS-1:0][11:0] port_cfg_replay_timeout;
  logic [PORTS-1:0]       port_link_up;
  logic [PORTS-1:0][15:0] port_crc_err_gray;
  logic [PORTS-1:0][15:0] port_nak_gray;
  logic [PORTS-1:0][15:0] port_replay_gray;
  logic [PORTS-1:0]       port_bist_done;
  logic [PORTS-1:0]       port_bist_pass;

  ahb_regs #(
    .PORTS(PORTS)
  ) u_ahb_regs (
    .clk_fab               (clk_fab),
    .rst_fab_n             (fab_rst_n),

    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),

    .request_state         (request_state),
    .keepalive_setting     (keepalive_setting),
    .replay_timeout_setting(replay_timeout_setting),
    .cfg_write             (cfg_write),

    .applied_state         (applied_state),
    .busy                  (busy),
    .bist_done_status      (bist_done_status),
    .bist_pass_status      (bist_pass_status),
    .link_up               (link_up),
    .crc_err_count         (crc_err_count),
    .nak_count             (nak_count),
    .replay_count          (replay_count)
  );

  pwr_ctrl #(
    .PORTS(PORTS)
  ) u_pwr_ctrl (
    .clk_fab               (clk_fab),
    .rst_fab_n             (fab_rst_n),
    .clk_link              (clk_link),
    .rst_link_n            (link_rst_n),
    .rst_fab_link_n        (fab_rst_link_n),
    .rst_link_fab_n        (link_rst_fab_n),

    .request_state         (request_state),
    .keepalive_setting     (keepalive_setting),
    .replay_timeout_setting(replay_timeout_setting),
    .cfg_write             (cfg_write),
    .bist_done_sync        (bist_done_sync),
    .bist_pass_sync        (bist_pass_sync),
    .applied_state         (applied_state),
    .busy                  (busy),
    .bist_done_status      (bist_done_status),
    .bist_pass_status      (bist_pass_status),

    .port_rst_n            (port_rst_n),
    .pwr_state             (port_pwr_state),
    .pwr_epoch             (port_pwr_epoch),
    .cfg_req               (port_cfg_req),
    .cfg_ack               (port_cfg_ack),
    .cfg_keepalive         (port_cfg_keepalive),
    .cfg_replay_timeout    (port_cfg_replay_timeout)
  );

  status_sync #(
    .PORTS(PORTS)
  ) u_status_sync (
    .clk_fab         (clk_fab),

    .sts_link_up     (port_link_up),
    .sts_crc_err_gray(port_crc_err_gray),
    .sts_nak_gray    (port_nak_gray),
    .sts_replay_gray (port_replay_gray),
    .bist_done       (port_bist_done),
    .bist_pass       (port_bist_pass),

    .link_up         (link_up),
    .crc_err_count   (crc_err_count),
    .nak_count       (nak_count),
    .replay_count    (replay_count),
    .bist_done_sync  (bist_done_sync),
    .bist_pass_sync  (bist_pass_sync)
  );

  // ========================================================================
  // Partitions
  // ========================================================================

  d2d_port u_port0 (
    .clk_link          (clk_link),
    .rst_n             (port_rst_n[0]),
    .pwr_state         (port_pwr_state[0]),
    .pwr_epoch         (port_pwr_epoch[0]),

    .phy_tx_data       (phy0_tx_data),
    .phy_tx_valid      (phy0_tx_valid),
    .phy_tx_sof        (phy0_tx_sof),
    .phy_rx_data       (phy0_rx_data),
    .phy_rx_valid      (phy0_rx_valid),
    .phy_rx_sof        (phy0_rx_sof),

    .fab_tx_data       (fab0_tx_data),
    .fab_tx_valid      (fab0_tx_valid),
    .fab_tx_ready      (fab0_tx_ready),
    .fab_tx_vc         (fab0_tx_vc),
    .fab_tx_last       (fab0_tx_last),
    .fab_rx_data       (fab0_rx_data),
    .fab_rx_valid      (fab0_rx_valid),
    .fab_rx_ready      (fab0_rx_ready),
    .fab_rx_vc         (fab0_rx_vc),
    .fab_rx_last       (fab0_rx_last),
    .fab_rx_abort      (fab0_rx_abort),

    .cfg_req           (port_cfg_req[0]),
    .cfg_ack           (port_cfg_ack[0]),
    .cfg_keepalive     (port_cfg_keepalive[0]),
    .cfg_replay_timeout(port_cfg_replay_timeout[0]),

    .sts_link_up       (port_link_up[0]),
    .sts_crc_err_gray  (port_crc_err_gray[0]),
    .sts_nak_gray      (port_nak_gray[0]),
    .sts_replay_gray   (port_replay_gray[0]),

    .bist_done         (port_bist_done[0]),
    .bist_pass         (port_bist_pass[0]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  d2d_port u_port1 (
    .clk_link          (clk_link),
    .rst_n             (port_rst_n[1]),
    .pwr_state         (port_pwr_state[1]),
    .pwr_epoch         (port_pwr_epoch[1]),

    .phy_tx_data       (phy1_tx_data),
    .phy_tx_valid      (phy1_tx_valid),
    .phy_tx_sof        (phy1_tx_sof),
    .phy_rx_data       (phy1_rx_data),
    .phy_rx_valid      (phy1_rx_valid),
    .phy_rx_sof        (phy1_rx_sof),

    .fab_tx_data       (fab1_tx_data),
    .fab_tx_valid      (fab1_tx_valid),
    .fab_tx_ready      (fab1_tx_ready),
    .fab_tx_vc         (fab1_tx_vc),
    .fab_tx_last       (fab1_tx_last),
    .fab_rx_data       (fab1_rx_data),
    .fab_rx_valid      (fab1_rx_valid),
    .fab_rx_ready      (fab1_rx_ready),
    .fab_rx_vc         (fab1_rx_vc),
    .fab_rx_last       (fab1_rx_last),
    .fab_rx_abort      (fab1_rx_abort),

    .cfg_req           (port_cfg_req[1]),
    .cfg_ack           (port_cfg_ack[1]),
    .cfg_keepalive     (port_cfg_keepalive[1]),
    .cfg_replay_timeout(port_cfg_replay_timeout[1]),

    .sts_link_up       (port_link_up[1]),
    .sts_crc_err_gray  (port_crc_err_gray[1]),
    .sts_nak_gray      (port_nak_gray[1]),
    .sts_replay_gray   (port_replay_gray[1]),

    .bist_done         (port_bist_done[1]),
    .bist_pass         (port_bist_pass[1]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  d2d_port u_port2 (
    .clk_link          (clk_link),
    .rst_n             (port_rst_n[2]),
    .pwr_state         (port_pwr_state[2]),
    .pwr_epoch         (port_pwr_epoch[2]),

    .phy_tx_data       (phy2_tx_data),
    .phy_tx_valid      (phy2_tx_valid),
    .phy_tx_sof        (phy2_tx_sof),
    .phy_rx_data       (phy2_rx_data),
    .phy_rx_valid      (phy2_rx_valid),
    .phy_rx_sof        (phy2_rx_sof),

    .fab_tx_data       (fab2_tx_data),
    .fab_tx_valid      (fab2_tx_valid),
    .fab_tx_ready      (fab2_tx_ready),
    .fab_tx_vc         (fab2_tx_vc),
    .fab_tx_last       (fab2_tx_last),
    .fab_rx_data       (fab2_rx_data),
    .fab_rx_valid      (fab2_rx_valid),
    .fab_rx_ready      (fab2_rx_ready),
    .fab_rx_vc         (fab2_rx_vc),
    .fab_rx_last       (fab2_rx_last),
    .fab_rx_abort      (fab2_rx_abort),

    .cfg_req           (port_cfg_req[2]),
    .cfg_ack           (port_cfg_ack[2]),
    .cfg_keepalive     (port_cfg_keepalive[2]),
    .cfg_replay_timeout(port_cfg_replay_timeout[2]),

    .sts_link_up       (port_link_up[2]),
    .sts_crc_err_gray  (port_crc_err_gray[2]),
    .sts_nak_gray      (port_nak_gray[2]),
    .sts_replay_gray   (port_replay_gray[2]),

    .bist_done         (port_bist_done[2]),
    .bist_pass         (port_bist_pass[2]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  d2d_port u_port3 (
    .clk_link          (clk_link),
    .rst_n             (port_rst_n[3]),
    .pwr_state         (port_pwr_state[3]),
    .pwr_epoch         (port_pwr_epoch[3]),

    .phy_tx_data       (phy3_tx_data),
    .phy_tx_valid      (phy3_tx_valid),
    .phy_tx_sof        (phy3_tx_sof),
    .phy_rx_data       (phy3_rx_data),
    .phy_rx_valid      (phy3_rx_valid),
    .phy_rx_sof        (phy3_rx_sof),

    .fab_tx_data       (fab3_tx_data),
    .fab_tx_valid      (fab3_tx_valid),
    .fab_tx_ready      (fab3_tx_ready),
    .fab_tx_vc         (fab3_tx_vc),
    .fab_tx_last       (fab3_tx_last),
    .fab_rx_data       (fab3_rx_data),
    .fab_rx_valid      (fab3_rx_valid),
    .fab_rx_ready      (fab3_rx_ready),
    .fab_rx_vc         (fab3_rx_vc),
    .fab_rx_last       (fab3_rx_last),
    .fab_rx_abort      (fab3_rx_abort),

    .cfg_req           (port_cfg_req[3]),
    .cfg_ack           (port_cfg_ack[3]),
    .cfg_keepalive     (port_cfg_keepalive[3]),
    .cfg_replay_timeout(port_cfg_replay_timeout[3]),

    .sts_link_up       (port_link_up[3]),
    .sts_crc_err_gray  (port_crc_err_gray[3]),
    .sts_nak_gray      (port_nak_gray[3]),
    .sts_replay_gray   (port_replay_gray[3]),

    .bist_done         (port_bist_done[3]),
    .bist_pass         (port_bist_pass[3]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  d2d_port u_port4 (
    .clk_link          (clk_link),
    .rst_n             (port_rst_n[4]),
    .pwr_state         (port_pwr_state[4]),
    .pwr_epoch         (port_pwr_epoch[4]),

    .phy_tx_data       (phy4_tx_data),
    .phy_tx_valid      (phy4_tx_valid),
    .phy_tx_sof        (phy4_tx_sof),
    .phy_rx_data       (phy4_rx_data),
    .phy_rx_valid      (phy4_rx_valid),
    .phy_rx_sof        (phy4_rx_sof),

    .fab_tx_data       (fab4_tx_data),
    .fab_tx_valid      (fab4_tx_valid),
    .fab_tx_ready      (fab4_tx_ready),
    .fab_tx_vc         (fab4_tx_vc),
    .fab_tx_last       (fab4_tx_last),
    .fab_rx_data       (fab4_rx_data),
    .fab_rx_valid      (fab4_rx_valid),
    .fab_rx_ready      (fab4_rx_ready),
    .fab_rx_vc         (fab4_rx_vc),
    .fab_rx_last       (fab4_rx_last),
    .fab_rx_abort      (fab4_rx_abort),

    .cfg_req           (port_cfg_req[4]),
    .cfg_ack           (port_cfg_ack[4]),
    .cfg_keepalive     (port_cfg_keepalive[4]),
    .cfg_replay_timeout(port_cfg_replay_timeout[4]),

    .sts_link_up       (port_link_up[4]),
    .sts_crc_err_gray  (port_crc_err_gray[4]),
    .sts_nak_gray      (port_nak_gray[4]),
    .sts_replay_gray   (port_replay_gray[4]),

    .bist_done         (port_bist_done[4]),
    .bist_pass         (port_bist_pass[4]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  d2d_port u_port5 (
    .clk_link          (clk_link),
    .rst_n             (port_rst_n[5]),
    .pwr_state         (port_pwr_state[5]),
    .pwr_epoch         (port_pwr_epoch[5]),

    .phy_tx_data       (phy5_tx_data),
    .phy_tx_valid      (phy5_tx_valid),
    .phy_tx_sof        (phy5_tx_sof),
    .phy_rx_data       (phy5_rx_data),
    .phy_rx_valid      (phy5_rx_valid),
    .phy_rx_sof        (phy5_rx_sof),

    .fab_tx_data       (fab5_tx_data),
    .fab_tx_valid      (fab5_tx_valid),
    .fab_tx_ready      (fab5_tx_ready),
    .fab_tx_vc         (fab5_tx_vc),
    .fab_tx_last       (fab5_tx_last),
    .fab_rx_data       (fab5_rx_data),
    .fab_rx_valid      (fab5_rx_valid),
    .fab_rx_ready      (fab5_rx_ready),
    .fab_rx_vc         (fab5_rx_vc),
    .fab_rx_last       (fab5_rx_last),
    .fab_rx_abort      (fab5_rx_abort),

    .cfg_req           (port_cfg_req[5]),
    .cfg_ack           (port_cfg_ack[5]),
    .cfg_keepalive     (port_cfg_keepalive[5]),
    .cfg_replay_timeout(port_cfg_replay_timeout[5]),

    .sts_link_up       (port_link_up[5]),
    .sts_crc_err_gray  (port_crc_err_gray[5]),
    .sts_nak_gray      (port_nak_gray[5]),
    .sts_replay_gray   (port_replay_gray[5]),

    .bist_done         (port_bist_done[5]),
    .bist_pass         (port_bist_pass[5]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[55:48] = 8'd0;

endmodule
