// ===========================================================================
// d2d_port.sv  Die-to-die port partition
// ===========================================================================

module d2d_port #(
  parameter int STAGE_DEPTH = 7
) (
  input  logic         clk_link,
  input  logic         rst_n,
  input  logic [1:0]   pwr_state,
  input  logic [3:0]   pwr_epoch,

  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_sof,
  input  logic [255:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_sof,

  input  logic [511:0] fab_tx_data,
  input  logic         fab_tx_valid,
  output logic [3:0]   fab_tx_ready,
  input  logic [1:0]   fab_tx_vc,
  input  logic         fab_tx_last,
  output logic [511:0] fab_rx_data,
  output logic         fab_rx_valid,
  input  logic [3:0]   fab_rx_ready,
  output logic [1:0]   fab_rx_vc,
  output logic         fab_rx_last,
  output logic         fab_rx_abort,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic [11:0]  cfg_keepalive,
  input  logic [11:0]  cfg_replay_timeout,

  output logic         sts_link_up,
  output logic [15:0]  sts_crc_err_gray,
  output logic [15:0]  sts_nak_gray,
  output logic [15:0]  sts_replay_gray,

  output logic         bist_done,
  output logic         bist_pass,

  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  import d2d_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic clk_ctrl;
  logic clk_rx;
  logic clk_tx;
  logic clk_bist;
  logic clk_rx_in;
  logic clk_tx_in;
  logic bist_mode;
  logic rst;
  logic rst_port;

  logic tx_in_hold;
  logic tx_in_full;
  logic rx_busy;
  logic framer_busy;
  logic egress_busy;
  logic control_busy;
  logic link_restart;
  logic link_drop;

  port_clkgate u_port_clkgate (
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .pwr_state    (pwr_state),
    .test_mode    (test_mode),
    .phy_rx_valid (phy_rx_valid),
    .fab_tx_valid (fab_tx_valid),
    .tx_in_hold   (tx_in_hold),
    .tx_in_full   (tx_in_full),
    .rx_busy      (rx_busy),
    .framer_busy  (framer_busy),
    .egress_busy  (egress_busy),
    .control_busy (control_busy),
    .link_restart (link_restart),
    .bist_mode    (bist_mode),
    .clk_ctrl     (clk_ctrl),
    .clk_rx       (clk_rx),
    .clk_tx       (clk_tx),
    .clk_bist     (clk_bist),
    .clk_rx_in    (clk_rx_in),
    .clk_tx_in    (clk_tx_in)
  );

  assign rst_port = ~rst_n;

  // The data path stays in reset for the whole memory test.
  assign rst = rst_port | bist_mode;

  // ------------------------------------------------------------------------
  // Link control and configuration
  // ------------------------------------------------------------------------

  logic            link_up;
  logic [7:0]      tx_oldest;
  logic [3:0][7:0] credit_limit;
  logic [7:0]      shared_limit;
  header_t         refresh_header;
  header_t         init_header;
  logic            init_request;
  logic            replay_nak;
  logic            replay_due;
  logic            credit_due;
  logic            keepalive_due;
  logic [11:0]     keepalive_interval;
  logic [11:0]     replay_timeout;

  logic            rx_hdr_valid;
  logic            rx_init_valid;
  header_t         rx_hdr;
  logic [7:0]      rx_ack_seq;
  logic            rx_nak;
  logic [1:0]      rx_nak_id;
  logic            rx_cred_ret;
  logic [1:0]      rx_cred_ret_vc;
  logic            rx_cred_ret_shared;
  logic            rx_evt_crc_err;
  logic            rx_evt_nak;
  logic            rx_buf_empty;

  logic [7:0]      written_seq;
  logic            flit_written;
  logic            flit_start;
  logic            refresh_sent;
  logic            init_sent;
  logic            replay_start;
  header_t         sent_header;

  link_ctrl u_link_ctrl (
    .clk                (clk_ctrl),
    .rst                (rst),
    .pwr_epoch          (pwr_epoch),
    .keepalive_interval (keepalive_interval),
    .replay_timeout     (replay_timeout),
    .rx_hdr_valid       (rx_hdr_valid),
    .rx_init_valid      (rx_init_valid),
    .rx_hdr             (rx_hdr),
    .rx_ack_seq         (rx_ack_seq),
    .rx_nak             (rx_nak),
    .rx_nak_id          (rx_nak_id),
    .rx_cred_ret        (rx_cred_ret),
    .rx_cred_ret_vc     (rx_cred_ret_vc),
    .rx_cred_ret_shared (rx_cred_ret_shared),
    .rx_buf_empty       (rx_buf_empty),
    .written_seq        (written_seq),
    .flit_start         (flit_start),
    .refresh_sent       (refresh_sent),
    .init_sent          (init_sent),
    .replay_start       (replay_start),
    .sent_header        (sent_header),
    .link_up            (link_up),
    .link_restart       (link_restart),
    .link_drop          (link_drop),
    .tx_oldest          (tx_oldest),
    .credit_limit       (credit_limit),
    .shared_limit       (shared_limit),
    .refresh_header     (refresh_header),
    .init_header        (init_header),
    .init_request       (init_request),
    .replay_nak         (replay_nak),
    .replay_due         (replay_due),
    .credit_due         (credit_due),
    .keepalive_due      (keepalive_due),
    .busy               (control_busy)
  );

  assign sts_link_up = link_up;

  port_csr u_port_csr (
    .clk                (clk_ctrl),
    .rst                (rst_port),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_keepalive      (cfg_keepalive),
    .cfg_replay_timeout (cfg_replay_timeout),
    .keepalive_interval (keepalive_interval),
    .replay_timeout     (replay_timeout),
    .crc_err_event      (rx_evt_crc_err),
    .nak_event          (rx_evt_nak),
    .replay_event       (replay_start),
    .sts_crc_err_gray   (sts_crc_err_gray),
    .sts_nak_gray       (sts_nak_gray),
    .sts_replay_gray    (sts_replay_gray)
  );

  // ------------------------------------------------------------------------
  // Transmit
  // ------------------------------------------------------------------------

  logic         chunk_valid;
  logic [511:0] chunk_data;
  logic [1:0]   chunk_index;
  logic [1:0]   chunk_vc;
  logic         chunk_shared;
  logic [7:0]   chunk_seq;
  logic         chunk_write;
  logic         chunk_commit;
  logic         chunk_take;

  logic         read_en;
  logic         read_macro;
  logic         read_en_next;
  logic         read_macro_next;
  logic [1:0]   take_free_next;
  logic [5:0]   read_addr;
  logic [255:0] read_data;
  logic         write_en;
  logic         write_macro;
  logic [5:0]   write_addr;
  logic [255:0] write_data;

  tx_ingress u_tx_ingress (
    .clk_in         (clk_tx_in),
    .clk            (clk_ctrl),
    .rst            (rst),
    .fab_tx_data    (fab_tx_data),
    .fab_tx_valid   (fab_tx_valid),
    .fab_tx_ready   (fab_tx_ready),
    .fab_tx_vc      (fab_tx_vc),
    .fab_tx_last    (fab_tx_last),
    .link_up        (link_up),
    .link_restart   (link_restart),
    .link_drop      (link_drop),
    .tx_oldest      (tx_oldest),
    .credit_limit   (credit_limit),
    .shared_limit   (shared_limit),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data),
    .chunk_index    (chunk_index),
    .chunk_vc       (chunk_vc),
    .chunk_shared   (chunk_shared),
    .chunk_seq      (chunk_seq),
    .chunk_write    (chunk_write),
    .chunk_commit   (chunk_commit),
    .chunk_take     (chunk_take),
    .take_free_next (take_free_next)
  );

  assign tx_in_hold = chunk_valid;

  assign tx_in_full = chunk_valid & ~chunk_take;

  tx_framer u_tx_framer (
    .clk             (clk_tx),
    .rst             (rst),
    .link_up         (link_up),
    .link_restart    (link_restart),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .chunk_index     (chunk_index),
    .chunk_vc        (chunk_vc),
    .chunk_shared    (chunk_shared),
    .chunk_seq       (chunk_seq),
    .chunk_write     (chunk_write),
    .chunk_commit    (chunk_commit),
    .chunk_take      (chunk_take),
    .read_en         (read_en),
    .read_macro      (read_macro),
    .read_en_next    (read_en_next),
    .read_macro_next (read_macro_next),
    .write_en        (write_en),
    .write_macro     (write_macro),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .written_seq     (written_seq),
    .flit_written    (flit_written),
    .take_free_next  (take_free_next),
    .busy            (framer_busy)
  );

  logic         bist_we;
  logic [5:0]   bist_waddr;
  logic [63:0]  bist_wdata;
  logic         bist_re;
  logic [5:0]   bist_raddr;
  logic [511:0] retry_rdata;
  logic [511:0] rf_rdata;

  retry_buf u_retry_buf (
    .clk         (clk_tx),
    .read_en     (read_en),
    .read_macro  (read_macro),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .write_en    (write_en),
    .write_macro (write_macro),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .bist_active (bist_mode),
    .bist_we     (bist_we),
    .bist_waddr  (bist_waddr),
    .bist_value  (bist_wdata[0]),
    .bist_re     (bist_re),
    .bist_raddr  (bist_raddr),
    .bist_rdata  (retry_rdata)
  );

  tx_egress u_tx_egress (
    .clk             (clk_tx),
    .rst             (rst),
    .link_up         (link_up),
    .link_restart    (link_restart),
    .tx_oldest       (tx_oldest),
    .written_seq     (written_seq),
    .flit_written    (flit_written),
    .refresh_header  (refresh_header),
    .init_header     (init_header),
    .init_request    (init_request),
    .replay_nak      (replay_nak),
    .replay_due      (replay_due),
    .credit_due      (credit_due),
    .keepalive_due   (keepalive_due),
    .read_en         (read_en),
    .read_macro      (read_macro),
    .read_en_next    (read_en_next),
    .read_macro_next (read_macro_next),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_sof      (phy_tx_sof),
    .flit_start      (flit_start),
    .refresh_sent    (refresh_sent),
    .init_sent       (init_sent),
    .replay_start    (replay_start),
    .sent_header     (sent_header),
    .busy            (egress_busy)
  );

  // ------------------------------------------------------------------------
  // Receive
  // ------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [2:0]   beat_index;
  logic         beat_cut;
  logic         ingress_busy;
  logic [63:0]  stage_header;
  logic         stage_release;
  logic         stage_discard;
  logic [511:0] stage_chunk;
  logic         stage_busy;
  logic         chunk_pass;
  logic [1:0]   rx_chunk_index;
  logic [1:0]   rx_chunk_vc;
  logic         rx_chunk_shared;
  logic         flit_abort;
  logic         check_busy;

  rx_ingress u_rx_ingress (
    .clk_in       (clk_rx_in),
    .clk          (clk_rx),
    .rst          (rst),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_sof   (phy_rx_sof),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_cut     (beat_cut),
    .busy         (ingress_busy)
  );

  rx_check u_rx_check (
    .clk            (clk_rx),
    .rst            (rst),
    .link_up        (link_up),
    .rx_restart     (link_restart),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_cut       (beat_cut),
    .stage_header   (stage_header),
    .stage_release  (stage_release),
    .stage_discard  (stage_discard),
    .chunk_pass     (chunk_pass),
    .chunk_index    (rx_chunk_index),
    .chunk_vc       (rx_chunk_vc),
    .chunk_shared   (rx_chunk_shared),
    .flit_abort     (flit_abort),
    .rx_hdr_valid   (rx_hdr_valid),
    .rx_init_valid  (rx_init_valid),
    .rx_hdr         (rx_hdr),
    .rx_ack_seq     (rx_ack_seq),
    .rx_nak         (rx_nak),
    .rx_nak_id      (rx_nak_id),
    .rx_evt_crc_err (rx_evt_crc_err),
    .rx_evt_nak     (rx_evt_nak),
    .busy           (check_busy)
  );

  rx_stage #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_rx_stage (
    .clk           (clk_rx),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_high     (beat_index[0]),
    .beat_data     (beat_data),
    .stage_release (stage_release),
    .stage_discard (stage_discard),
    .stage_chunk   (stage_chunk),
    .stage_header  (stage_header),
    .busy          (stage_busy)
  );

  rx_buf u_rx_buf (
    .clk                (clk_rx),
    .rst                (rst),
    .chunk_pass         (chunk_pass),
    .chunk_index        (rx_chunk_index),
    .chunk_vc           (rx_chunk_vc),
    .chunk_shared       (rx_chunk_shared),
    .flit_abort         (flit_abort),
    .stage_chunk        (stage_chunk),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (fab_rx_ready),
    .fab_rx_vc          (fab_rx_vc),
    .fab_rx_last        (fab_rx_last),
    .fab_rx_abort       (fab_rx_abort),
    .rx_cred_ret        (rx_cred_ret),
    .rx_cred_ret_vc     (rx_cred_ret_vc),
    .rx_cred_ret_shared (rx_cred_ret_shared),
    .rx_buf_empty       (rx_buf_empty),
    .ingress_busy       (ingress_busy),
    .check_busy         (check_busy),
    .stage_busy         (stage_busy),
    .rx_busy            (rx_busy),
    .bist_active        (bist_mode),
    .bist_rf_we         (bist_we),
    .bist_rf_waddr      (bist_waddr),
    .bist_rf_wdata      (bist_wdata),
    .bist_rf_re         (bist_re),
    .bist_rf_raddr      (bist_raddr),
    .bist_rf_rdata      (rf_rdata)
  );

  // ------------------------------------------------------------------------
  // Memory test
  // ------------------------------------------------------------------------

  port_mbist u_port_mbist (
    .clk         (clk_bist),
    .rst         (rst_port),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_re     (bist_re),
    .bist_raddr  (bist_raddr),
    .retry_rdata (retry_rdata),
    .rf_rdata    (rf_rdata),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Chains are stitched in the layout.
  assign scan_out = 8'h00;

endmodule
