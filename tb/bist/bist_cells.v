// ===========================================================================
// bist_cells.v  Flop wrappers with a clock-to-output delay
// ===========================================================================

`timescale 1ns / 1ps

// The kit's models have no delay, and in the routed netlist a flop on a
// deep clock leaf would take the new value of a flop on a shallow one.
// Every flop's output is therefore delayed 50 ps, well inside the half
// cycle, and the logic between flops stays at zero delay.
module bist_scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;
  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = state;
endmodule

module bist_reset_flop (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  wire   state;
  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.05 QN = state;
endmodule
