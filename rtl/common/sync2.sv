// ===========================================================================
// sync2.sv  Two-flop synchronizer
// ===========================================================================

module sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset: the first stage must see only the foreign signal
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
