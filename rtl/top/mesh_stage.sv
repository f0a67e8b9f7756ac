// ===========================================================================
// mesh_stage.sv  Mesh bus register stage
// ===========================================================================

module mesh_stage #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
