// ===========================================================================
// icg_cell.sv  Clock gate model that stays closed on an unknown enable
// ===========================================================================

// An unknown gated clock counts as a rising edge in the simulator, and the
// flops behind it would then take their synchronous reset without the gate
// ever opening. The model therefore keeps the gate closed while its latched
// enable is unknown, and reports such an enable once the check has started.
module ICGx2_ASAP7_75t_L
  import reset_check_pkg::*;
(
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & (enable === 1'b1);

  always @(posedge CLK) begin
    if (checking && $isunknown(enable))
      report($sformatf("clock gate %m enable unknown"));
  end

endmodule
