// ===========================================================================
// power_pkg.sv  Activity window and macro enable counters
// ===========================================================================

package power_pkg;

  bit     window = 1'b0;
  longint cycle = 0;

endpackage

// A macro counts as enabled in a link cycle in which either clock pin rises
// with its enable asserted. Both pins can share one clock, so a cycle is
// counted once however many pins see it.
module power_macro_count #(
  parameter string KIND = ""
) (
  input logic clk_a,
  input logic enable_a,
  input logic clk_b,
  input logic enable_b
);

  longint enabled = 0;
  longint counted = -1;

  always @(posedge clk_a) begin
    if (power_pkg::window && enable_a && counted != power_pkg::cycle) begin
      enabled++;
      counted = power_pkg::cycle;
    end
  end

  always @(posedge clk_b) begin
    if (power_pkg::window && enable_b && counted != power_pkg::cycle) begin
      enabled++;
      counted = power_pkg::cycle;
    end
  end

  final $display("POWER macro %s %0d %m", KIND, enabled);

endmodule

// Opens the window a given number of link cycles after the run's marker and
// holds it open for a given number of cycles. Both counts come as plusargs.
module power_window (
  input  logic clk,
  input  logic marker,
  output logic window
);

  int unsigned settle = 0;
  int unsigned length = 0;
  int unsigned count = 0;
  int unsigned stage = 0;
  longint      opened_ps = 0;

  initial begin
    window = 1'b0;
    if (!$value$plusargs("power_settle=%d", settle) || !$value$plusargs("power_cycles=%d", length)) begin
      $display("POWER error: +power_settle and +power_cycles are required");
      $finish;
    end
  end

  // Edges are counted on the falling clock, clear of the sampling edge
  always @(negedge clk) begin
    case (stage)
      0: if (marker) stage = 1;
      1: begin
        count++;
        if (count >= settle) begin
          stage = 2;
          count = 0;
          window = 1'b1;
          power_pkg::window = 1'b1;
          opened_ps = longint'($realtime * 1000.0);
        end
      end
      2: begin
        count++;
        if (count >= length) begin
          stage = 3;
          window = 1'b0;
          power_pkg::window = 1'b0;
          $display("POWER window %0d cycles from %0d ps to %0d ps", count, opened_ps,
                   longint'($realtime * 1000.0));
        end
      end
      default: ;
    endcase
    power_pkg::cycle++;
  end

  final begin
    if (stage != 3)
      $display("POWER error: window %s, %0d of %0d cycles", stage == 2 ? "cut short" : "never opened", count, length);
  end

endmodule
