// ===========================================================================
// albireo_d2d_reset_tb.sv  Four-state reset check of the top level
// ===========================================================================

`timescale 1ns / 1ps

module albireo_d2d_reset_tb;

  import reset_check_pkg::*;

`ifndef LINK_RESET_CYCLES
  `define LINK_RESET_CYCLES 4
`endif

  localparam int PORTS             = 6;
  localparam int LINK_RESET_CYCLES = `LINK_RESET_CYCLES;
  localparam int FAB_RESET_CYCLES  = 4;
  localparam int PORT_RESET_CYCLES = 16;
  localparam int RELEASE_TIMEOUT   = 512;
  localparam int CHECK_CYCLES      = 256;

  // ------------------------------------------------------------------------
  // Top level
  // ------------------------------------------------------------------------

  logic clk_link = 1'b0;
  logic clk_fab  = 1'b0;
  logic rst_link_n;
  logic rst_fab_n;

  always #0.4705 clk_link = ~clk_link;
  always #0.625  clk_fab  = ~clk_fab;

  logic [PORTS-1:0][255:0] phy_tx_data;
  logic [PORTS-1:0]        phy_tx_valid;
  logic [PORTS-1:0]        phy_tx_sof;
  logic [PORTS-1:0][3:0]   fab_tx_ready;
  logic [PORTS-1:0][511:0] fab_rx_data;
  logic [PORTS-1:0]        fab_rx_valid;
  logic [PORTS-1:0][1:0]   fab_rx_vc;
  logic [PORTS-1:0]        fab_rx_last;
  logic [PORTS-1:0]        fab_rx_abort;

  logic [575:0] mesh_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [55:0]  scan_out;

  // Receive and transmit inputs idle, fabric ready on every channel
`define PORT(p) \
  .phy``p``_tx_data  (phy_tx_data[p]),  .phy``p``_tx_valid (phy_tx_valid[p]), \
  .phy``p``_tx_sof   (phy_tx_sof[p]),   .phy``p``_rx_data  (256'd0), \
  .phy``p``_rx_valid (1'b0),            .phy``p``_rx_sof   (1'b0), \
  .fab``p``_tx_data  (512'd0),          .fab``p``_tx_valid (1'b0), \
  .fab``p``_tx_ready (fab_tx_ready[p]), .fab``p``_tx_vc    (2'd0), \
  .fab``p``_tx_last  (1'b0),            .fab``p``_rx_data  (fab_rx_data[p]), \
  .fab``p``_rx_valid (fab_rx_valid[p]), .fab``p``_rx_ready (4'hf), \
  .fab``p``_rx_vc    (fab_rx_vc[p]),    .fab``p``_rx_last  (fab_rx_last[p]), \
  .fab``p``_rx_abort (fab_rx_abort[p]),

  albireo_d2d u_top (
    `PORT(0) `PORT(1) `PORT(2) `PORT(3) `PORT(4) `PORT(5)
    .clk_link      (clk_link),
    .clk_fab       (clk_fab),
    .rst_link_n    (rst_link_n),
    .rst_fab_n     (rst_fab_n),
    .mesh_in       (576'd0),
    .mesh_out      (mesh_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (56'd0),
    .scan_out      (scan_out)
  );

`undef PORT

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // mesh_out is data without a valid bit, ahb_hrdata is read only in a
  // read data phase and none is issued, and scan_out matters in shift only.
  always @(negedge clk_link) begin
    if (checking) begin
      for (int p = 0; p < PORTS; p++) begin
        expect_known($sformatf("phy%0d_tx_valid", p), phy_tx_valid[p]);
        expect_known($sformatf("phy%0d_tx_sof", p), phy_tx_sof[p]);
        if (phy_tx_valid[p] === 1'b1)
          expect_known($sformatf("phy%0d_tx_data", p), phy_tx_data[p]);
        expect_known($sformatf("fab%0d_tx_ready", p), fab_tx_ready[p]);
        expect_known($sformatf("fab%0d_rx_valid", p), fab_rx_valid[p]);
        expect_known($sformatf("fab%0d_rx_vc", p), fab_rx_vc[p]);
        expect_known($sformatf("fab%0d_rx_last", p), fab_rx_last[p]);
        expect_known($sformatf("fab%0d_rx_abort", p), fab_rx_abort[p]);
        if (fab_rx_valid[p] === 1'b1)
          expect_known($sformatf("fab%0d_rx_data", p), fab_rx_data[p]);
      end
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  logic [PORTS-1:0] released = '0;

  // The resets are driven from X at time zero, because an initial value
  // raises no event and the asynchronous clears would wait for a clock.
  initial begin
    rst_link_n = 1'b0;
    rst_fab_n  = 1'b0;

    fork
      begin
        repeat (LINK_RESET_CYCLES) @(posedge clk_link);
        @(negedge clk_link);
        rst_link_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        @(negedge clk_fab);
        expect_value("ahb_hreadyout", ahb_hreadyout, 1'b1);
        expect_value("ahb_hresp", ahb_hresp, 1'b0);
        rst_fab_n = 1'b1;
      end
    join

    // Power control holds every port reset with its gates open from the
    // link reset on, and releases it only after its own sequence.
    repeat (PORT_RESET_CYCLES) @(posedge clk_link);
    @(negedge clk_link);
    for (int p = 0; p < PORTS; p++) begin
      expect_value($sformatf("phy%0d_tx_valid", p), phy_tx_valid[p], 1'b0);
      expect_value($sformatf("fab%0d_tx_ready", p), fab_tx_ready[p], 4'b0);
      expect_value($sformatf("fab%0d_rx_valid", p), fab_rx_valid[p], 1'b0);
      expect_value($sformatf("fab%0d_rx_abort", p), fab_rx_abort[p], 1'b1);
    end
    start_checks();

    // A released port sends init flits, which shows that its reset has ended
    for (int cycle = 0; cycle < RELEASE_TIMEOUT && released != '1; cycle++) begin
      @(negedge clk_link);
      for (int p = 0; p < PORTS; p++)
        if (phy_tx_valid[p] === 1'b1)
          released[p] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++)
      if (!released[p])
        report($sformatf("port %0d sent nothing within %0d link cycles", p, RELEASE_TIMEOUT));
    repeat (CHECK_CYCLES) @(posedge clk_link);

    if (failures == 0)
      $display("RESET PASS albireo_d2d, link reset %0d cycles", LINK_RESET_CYCLES);
    else
      $display("RESET FAIL albireo_d2d, link reset %0d cycles, %0d failures", LINK_RESET_CYCLES, failures);
    $finish;
  end

endmodule
