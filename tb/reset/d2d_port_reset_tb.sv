// ===========================================================================
// d2d_port_reset_tb.sv  Four-state reset check of one partition
// ===========================================================================

`timescale 1ns / 1ps

module d2d_port_reset_tb;

  import d2d_pkg::*;
  import reset_check_pkg::*;

`ifndef PORT_RESET_CYCLES
  `define PORT_RESET_CYCLES 16
`endif

  localparam int RESET_CYCLES = `PORT_RESET_CYCLES;
  localparam int OFF_CYCLES   = 16;
  localparam int CHECK_CYCLES = 256;

  // ------------------------------------------------------------------------
  // Partition
  // ------------------------------------------------------------------------

  logic         clk_link = 1'b0;
  logic         rst_n    = 1'b0;
  logic [1:0]   pwr_state;
  logic [3:0]   pwr_epoch = 4'd1;

  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_sof;
  logic [255:0] phy_rx_data  = '0;
  logic         phy_rx_valid = 1'b0;
  logic         phy_rx_sof   = 1'b0;

  logic [511:0] fab_tx_data  = '0;
  logic         fab_tx_valid = 1'b0;
  logic [3:0]   fab_tx_ready;
  logic [1:0]   fab_tx_vc    = '0;
  logic         fab_tx_last  = 1'b0;
  logic [511:0] fab_rx_data;
  logic         fab_rx_valid;
  logic [3:0]   fab_rx_ready = 4'hf;
  logic [1:0]   fab_rx_vc;
  logic         fab_rx_last;
  logic         fab_rx_abort;

  logic         cfg_req            = 1'b0;
  logic         cfg_ack;
  logic [11:0]  cfg_keepalive      = 12'h100;
  logic [11:0]  cfg_replay_timeout = 12'h200;

  logic         sts_link_up;
  logic [15:0]  sts_crc_err_gray;
  logic [15:0]  sts_nak_gray;
  logic [15:0]  sts_replay_gray;
  logic         bist_done;
  logic         bist_pass;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  always #0.4705 clk_link = ~clk_link;

  d2d_port u_port (.*);

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // scan_out is left out, because once chains are stitched it carries the
  // last flop of each chain, which may hold data without a reset.
  always @(negedge clk_link) begin
    if (checking) begin
      expect_known("phy_tx_valid", phy_tx_valid);
      expect_known("phy_tx_sof", phy_tx_sof);
      if (phy_tx_valid === 1'b1)
        expect_known("phy_tx_data", phy_tx_data);
      expect_known("fab_tx_ready", fab_tx_ready);
      expect_known("fab_rx_valid", fab_rx_valid);
      expect_known("fab_rx_vc", fab_rx_vc);
      expect_known("fab_rx_last", fab_rx_last);
      expect_known("fab_rx_abort", fab_rx_abort);
      if (fab_rx_valid === 1'b1)
        expect_known("fab_rx_data", fab_rx_data);
      expect_known("cfg_ack", cfg_ack);
      expect_known("sts_link_up", sts_link_up);
      expect_known("sts_crc_err_gray", sts_crc_err_gray);
      expect_known("sts_nak_gray", sts_nak_gray);
      expect_known("sts_replay_gray", sts_replay_gray);
      expect_known("bist_done", bist_done);
      expect_known("bist_pass", bist_pass);
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "auto";

    // Every gate stays closed in OFF, and nothing is cleared until AUTO
    if (case_name == "off_auto") begin
      pwr_state = PWR_OFF;
      repeat (OFF_CYCLES) @(posedge clk_link);
      @(negedge clk_link);
      pwr_state = PWR_AUTO;
      pwr_epoch = 4'd2;
    end else if (case_name == "auto") begin
      pwr_state = PWR_AUTO;
    end else begin
      $display("RESET FAIL unknown case %s", case_name);
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk_link);
    @(negedge clk_link);

    expect_value("phy_tx_valid", phy_tx_valid, 1'b0);
    expect_value("fab_tx_ready", fab_tx_ready, 4'b0);
    expect_value("fab_rx_valid", fab_rx_valid, 1'b0);
    expect_value("fab_rx_abort", fab_rx_abort, 1'b1);
    expect_value("cfg_ack", cfg_ack, 1'b0);

    rst_n = 1'b1;
    @(posedge clk_link);
    start_checks();
    repeat (CHECK_CYCLES) @(posedge clk_link);

    if (failures == 0)
      $display("RESET PASS d2d_port case %s, %0d reset cycles", case_name, RESET_CYCLES);
    else
      $display("RESET FAIL d2d_port case %s, %0d reset cycles, %0d failures", case_name, RESET_CYCLES, failures);
    $finish;
  end

endmodule
