// ===========================================================================
// port_clkgate.sv  Root and ingress clock gates
// ===========================================================================

module port_clkgate
  import d2d_pkg::*;
(
  input  logic       clk_link,
  input  logic       rst_n,
  input  logic [1:0] pwr_state,
  input  logic       test_mode,

  input  logic       phy_rx_valid,
  input  logic       fab_tx_valid,
  input  logic       tx_in_hold,
  input  logic       tx_in_full,
  input  logic       rx_busy,
  input  logic       framer_busy,
  input  logic       egress_busy,
  input  logic       control_busy,
  input  logic       link_restart,

  output logic       bist_mode,
  output logic       clk_ctrl,
  output logic       clk_rx,
  output logic       clk_tx,
  output logic       clk_bist,
  output logic       clk_rx_in,
  output logic       clk_tx_in
);

  // ------------------------------------------------------------------------
  // Ungated state
  // ------------------------------------------------------------------------

  logic [1:0] state;
  logic       reset;

  always_ff @(posedge clk_link) begin
    state <= pwr_state;
    reset <= ~rst_n;
  end

  logic off;
  logic always_on;

  assign off = (state == PWR_OFF);

  assign always_on = (state == PWR_ON) | (state == PWR_BIST) | reset;

  assign bist_mode = (state == PWR_BIST);

  // ------------------------------------------------------------------------
  // Enables
  // ------------------------------------------------------------------------

  logic enable_ctrl;
  logic enable_rx;
  logic enable_tx;
  logic enable_bist;
  logic enable_rx_in;
  logic enable_tx_in;

  // Reset opens every gate, because the synchronous resets behind them
  // need clock edges. OFF wins over reset.
  assign enable_ctrl = ~off;

  assign enable_rx = ~off & (always_on | rx_busy | link_restart);

  assign enable_tx = ~off & (always_on | tx_in_hold | framer_busy | egress_busy | control_busy);

  assign enable_bist = ~off & (bist_mode | reset);

  // Ingress gates open straight from the port, since a registered enable
  // would miss the first beat. A chunk register that the framer does not
  // empty in this cycle closes its own gate.
  assign enable_rx_in = ~off & (reset | phy_rx_valid);

  // fab_tx_valid arrives late, so it meets the rest in the last gate. The
  // kept wire holds the synthesis to that.
  (* keep *) logic tx_in_open;

  assign tx_in_open = ~off & ~tx_in_full;

  assign enable_tx_in = (~off & reset) | (fab_tx_valid & tx_in_open);

  // ------------------------------------------------------------------------
  // Gates
  // ------------------------------------------------------------------------

  clkgate u_gate_ctrl (
    .clk     (clk_link),
    .en      (enable_ctrl),
    .test_en (test_mode),
    .gclk    (clk_ctrl)
  );

  clkgate u_gate_rx (
    .clk     (clk_link),
    .en      (enable_rx),
    .test_en (test_mode),
    .gclk    (clk_rx)
  );

  clkgate u_gate_tx (
    .clk     (clk_link),
    .en      (enable_tx),
    .test_en (test_mode),
    .gclk    (clk_tx)
  );

  clkgate u_gate_bist (
    .clk     (clk_link),
    .en      (enable_bist),
    .test_en (test_mode),
    .gclk    (clk_bist)
  );

  clkgate u_gate_rx_in (
    .clk     (clk_link),
    .en      (enable_rx_in),
    .test_en (test_mode),
    .gclk    (clk_rx_in)
  );

  clkgate u_gate_tx_in (
    .clk     (clk_link),
    .en      (enable_tx_in),
    .test_en (test_mode),
    .gclk    (clk_tx_in)
  );

endmodule
