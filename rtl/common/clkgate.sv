// ===========================================================================
// clkgate.sv  Integrated clock gate wrapper
// ===========================================================================

module clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (en),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
