// ===========================================================================
// d2d_port_bist_tb.sv  Memory test of the partition netlist
// ===========================================================================

`timescale 1ns / 1ps

module d2d_port_bist_tb;

  import bist_pkg::*;

  localparam logic [1:0] STATE_AUTO  = 2'd1;
  localparam logic [1:0] STATE_BIST  = 2'd3;
  localparam int         FIRST_HOLD  = 16;
  localparam int         SECOND_HOLD = 48;
  localparam int         CFG_BOUND   = 40;
  localparam int         BIST_BOUND  = 2000;
  localparam int         HOLD_CHECK  = 64;

  // ------------------------------------------------------------------------
  // Clock and request ports
  // ------------------------------------------------------------------------

  // 941 ps, high phase cut to 470 ps
  logic clk_link = 1'b0;

  initial begin
    forever begin
      #0.471 clk_link = 1'b1;
      #0.470 clk_link = 1'b0;
    end
  end

  logic        rst_n              = 1'b0;
  logic [1:0]  pwr_state          = STATE_AUTO;
  logic [3:0]  pwr_epoch          = 4'd0;
  logic        cfg_req            = 1'b0;
  logic [11:0] cfg_keepalive      = 12'h100;
  logic [11:0] cfg_replay_timeout = 12'h200;
  wire         cfg_ack;
  wire         bist_done;
  wire         bist_pass;

`include "dut.vh"

  longint cycle = 0;

  always @(posedge clk_link) begin
    cycle <= cycle + 1;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_link);
  endtask

  // ------------------------------------------------------------------------
  // Port reset sequence of power control
  // ------------------------------------------------------------------------

  // The reset is held 16 link cycles in the old state, the epoch advances
  // with the new state, and 48 more cycles pass before the release. The
  // configuration is sent again after every release.
  task automatic port_sequence(input logic [1:0] state);
    int waited;

    rst_n = 1'b0;
    cycles(FIRST_HOLD);
    pwr_epoch = pwr_epoch + 4'd1;
    pwr_state = state;
    cycles(SECOND_HOLD);
    rst_n = 1'b1;

    cfg_req = ~cfg_req;
    waited = 0;
    while (cfg_ack !== cfg_req && waited < CFG_BOUND) begin
      cycles(1);
      waited++;
    end
    if (cfg_ack !== cfg_req)
      fail($sformatf("cfg_ack %b not matching cfg_req within %0d cycles of the release", cfg_ack, CFG_BOUND));
  endtask

  // ------------------------------------------------------------------------
  // Memory test
  // ------------------------------------------------------------------------

  longint started;
  longint finished;
  logic   result_done;
  logic   result_pass;

  task automatic expect_idle(input string when);
    if (bist_done !== 1'b0 || bist_pass !== 1'b0)
      fail($sformatf("bist_done %b bist_pass %b %s, expected 0 0", bist_done, bist_pass, when));
  endtask

  task automatic run_bist();
    started = cycle;
    watching = 1'b1;
    port_sequence(STATE_BIST);
    while (bist_done !== 1'b1 && cycle - started < BIST_BOUND) begin
      if ($isunknown(bist_done))
        fail($sformatf("bist_done unknown at cycle %0d", cycle));
      cycles(1);
    end
    finished = cycle;
    result_done = bist_done;
    result_pass = bist_pass;
    watching = 1'b0;

    if (result_done !== 1'b1) begin
      fail($sformatf("bist_done %b after %0d cycles in BIST", result_done, BIST_BOUND));
    end else if ($isunknown(result_pass)) begin
      fail("bist_pass unknown with bist_done set");
    end

    // The result holds while the port stays in BIST
    for (int step = 0; step < HOLD_CHECK; step++) begin
      cycles(1);
      if (bist_done !== result_done || bist_pass !== result_pass) begin
        fail($sformatf("result changed to bist_done %b bist_pass %b while in BIST", bist_done, bist_pass));
        break;
      end
    end
  endtask

  initial watchdog();

  initial begin
    cycles(4);
    port_sequence(STATE_AUTO);
    expect_idle("in AUTO before the test");

    run_bist();
    $display("port d2d_port done %b passed %b cycles %0d", result_done, result_pass, finished - started);
    report_now = 1'b1;
    cycles(1);

    port_sequence(STATE_AUTO);
    cycles(4);
    expect_idle("after leaving BIST");

    conclude(cycle);
    $finish;
  end

endmodule
