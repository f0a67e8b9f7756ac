// ===========================================================================
// scan_bench.sv  Scan shift testbench for a placed netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_bench;

  parameter int CHAINS = 8;
  parameter int FLOPS  = 1;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.vh"

  // ------------------------------------------------------------------------
  // Pattern source
  // ------------------------------------------------------------------------

  function automatic logic [31:0] step(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  // Each chain has a source and a reference copy of the same generator. The
  // reference starts once the chain's first bit appears at scan_out.
  logic [31:0] source   [CHAINS];
  logic [31:0] expected [CHAINS];
  int          length   [CHAINS];
  logic        inverted [CHAINS];
  int          errors   [CHAINS];

  int   cycle;
  int   last;
  int   found;
  int   loaded;
  int   passed;
  logic bit_out;

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------
  // A chain's length is the cycle at which its output first leaves X, since
  // every flop starts at X. The shift stops early once the flops left over
  // by the chains found so far are too few for a chain that is still at X.
  // Otherwise it runs until the longest chain has unloaded its whole first
  // load, with 16 cycles to spare.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      source[c]   = 32'h9e3779b9 * (c + 1);
      expected[c] = source[c];
      length[c]   = -1;
      errors[c]   = 0;
    end
    found  = 0;
    loaded = 0;
    last   = FLOPS;

    for (cycle = 0; cycle <= last; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = source[c][0];
        source[c]  = step(source[c]);
      end

      #4;
      for (int c = 0; c < CHAINS; c++) begin
        bit_out = scan_out[c];
        if (length[c] < 0 && (bit_out === 1'b0 || bit_out === 1'b1)) begin
          length[c]   = cycle;
          inverted[c] = bit_out ^ expected[c][0];
          found++;
          loaded += cycle;
          if (found == CHAINS)
            last = 2 * cycle + 16;
        end
        if (length[c] >= 0) begin
          if (bit_out !== (expected[c][0] ^ inverted[c]))
            errors[c]++;
          expected[c] = step(expected[c]);
        end
      end
      if (found < CHAINS && loaded + cycle + 1 > FLOPS)
        last = cycle;

      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------
    passed = 0;
    $display("chain  flops  inverted  errors");
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("%5d  still X after %0d shifts", c, cycle - 1);
      end else begin
        $display("%5d  %5d  %8s  %6d", c, length[c], inverted[c] ? "yes" : "no", errors[c]);
        if (errors[c] == 0)
          passed++;
      end
    end
    $display("flops on chains: %0d of %0d", loaded, FLOPS);
    $display("chains: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed == CHAINS && loaded == FLOPS)
      $display("scan shift passed");
    else
      $display("scan shift failed");
    $finish;
  end

endmodule
