// ===========================================================================
// scan_models.v  Scan flop wrapper and macro stubs for shift
// ===========================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Scan flop
// ---------------------------------------------------------------------------
// Every SDFH drive and flavour maps to the kit's SDFHx1 model. Its output is
// delayed 50 ps, because the kit's models have no delay and a flop behind a
// clock gate or buffer would otherwise take the new value of its neighbour.
module scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire qn;

  SDFHx1_ASAP7_75t_R flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = qn;
endmodule

// ---------------------------------------------------------------------------
// Macros
// ---------------------------------------------------------------------------
// The macros are on no chain, so their outputs are left floating.
module fakeram7_64x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input  [5:0]   addr_in;
  input          we_in;
  input  [255:0] wd_in;
  input          clk;
  input          ce_in;
endmodule

module fakeregfile_64x64 (rdata_out, wdata_in, raddr_in, waddr_in, wmask_in, wen_in, ren_in, wclk, rclk);
  output [63:0] rdata_out;
  input  [63:0] wdata_in;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input  [63:0] wmask_in;
  input         wen_in;
  input         ren_in;
  input         wclk;
  input         rclk;
endmodule
