// ===========================================================================
// no_partition.v  Partition netlist without a d2d_port module
// ===========================================================================

module stub (a, y);
  input a;
  output y;
  assign y = a;
endmodule
