// ===========================================================================
// albireo_d2d_bist_tb.sv  Memory test of the top netlist through AHB
// ===========================================================================

`timescale 1ns / 1ps

module albireo_d2d_bist_tb;

  import bist_pkg::*;

  localparam logic [11:0] PWR_CTRL    = 12'h000;
  localparam logic [11:0] PWR_STATUS  = 12'h004;
  localparam logic [11:0] BIST_STATUS = 12'h008;
  localparam logic [11:0] LINK_STATUS = 12'h00C;
  localparam logic [31:0] ALL_AUTO    = 32'h0000_0555;
  localparam logic [31:0] ALL_BIST    = 32'h0000_0FFF;
  localparam int          PORTS       = 6;
  localparam int          RESET_FAB   = 8;
  localparam int          POWER_BOUND = 1000;
  localparam int          BIST_BOUND  = 3000;

  // ------------------------------------------------------------------------
  // Clocks, resets and the register bus
  // ------------------------------------------------------------------------

  // Link clock 941 ps with its high phase cut to 470 ps, fabric clock 1.25 ns
  logic clk_link = 1'b0;
  logic clk_fab  = 1'b0;

  initial begin
    forever begin
      #0.471 clk_link = 1'b1;
      #0.470 clk_link = 1'b0;
    end
  end

  always #0.625 clk_fab = ~clk_fab;

  logic        rst_link_n = 1'b0;
  logic        rst_fab_n  = 1'b0;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

`include "dut.vh"

  top_ahb_manager u_ahb (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .scramble      (1'b0),
    .checking      (1'b1),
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

  longint cycle = 0;

  always @(posedge clk_link) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  task automatic read_known(input logic [11:0] address, input string name, output logic [31:0] data);
    u_ahb.read(address, data);
    if ($isunknown(data))
      fail($sformatf("%s read %h with unknown bits", name, data));
  endtask

  // Until every port has the requested state and no sequence is in progress
  task automatic wait_power(input logic [31:0] control, input string what);
    logic [31:0] status;
    longint      since;

    since = cycle;
    do begin
      read_known(PWR_STATUS, "PWR_STATUS", status);
    end while (status !== control && cycle - since < POWER_BOUND);
    if (status !== control)
      fail($sformatf("PWR_STATUS %h %0d cycles after %s, expected %h", status, POWER_BOUND, what, control));
  endtask

  // ------------------------------------------------------------------------
  // Memory test
  // ------------------------------------------------------------------------

  logic [31:0] result;
  logic [31:0] kept;
  logic [31:0] link;
  longint      started;
  longint      finished;

  task automatic run_bist();
    logic [31:0] status;

    started = cycle;
    watching = 1'b1;
    u_ahb.write(PWR_CTRL, ALL_BIST);
    wait_power(ALL_BIST, "the write of BIST to every port");
    do begin
      read_known(BIST_STATUS, "BIST_STATUS", status);
    end while (status[PORTS-1:0] !== '1 && !$isunknown(status) && cycle - started < BIST_BOUND);
    finished = cycle;
    watching = 1'b0;
    result = status;
    if (status[PORTS-1:0] !== '1)
      fail($sformatf("BIST_STATUS %h %0d link cycles after the write of BIST", status, cycle - started));
    read_known(LINK_STATUS, "LINK_STATUS", link);
    if (link[PORTS-1:0] !== '0)
      fail($sformatf("LINK_STATUS %h with every port in BIST", link));
  endtask

  initial watchdog();

  initial begin
    repeat (RESET_FAB) @(negedge clk_fab);
    rst_link_n = 1'b1;
    rst_fab_n  = 1'b1;
    wait_power(ALL_AUTO, "reset");
    read_known(BIST_STATUS, "BIST_STATUS", kept);
    if (kept !== '0)
      fail($sformatf("BIST_STATUS %h after reset, expected 0", kept));

    run_bist();
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d done %b passed %b cycles %0d", port, result[port], result[8 + port], finished - started);
    end
    report_now = 1'b1;

    // The result is kept once the ports leave BIST
    u_ahb.write(PWR_CTRL, ALL_AUTO);
    wait_power(ALL_AUTO, "the write of AUTO to every port");
    read_known(BIST_STATUS, "BIST_STATUS", kept);
    if (kept !== result)
      fail($sformatf("BIST_STATUS %h after leaving BIST, %h before", kept, result));

    if (u_ahb.errors != 0)
      fail($sformatf("%0d bus protocol errors", u_ahb.errors));
    conclude(cycle);
    $finish;
  end

endmodule
