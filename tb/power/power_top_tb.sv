// ===========================================================================
// power_top_tb.sv  Top bench with an activity window
// ===========================================================================

`timescale 1ns/1ps

module power_top_tb (
  output logic                   window,
  output logic [`POWER_NETS-1:0] probe
);

  albireo_d2d_tb bench ();

  string test = "workload";
  bit    mesh_toggles = 1'b0;
  logic  marker;

  initial begin
    void'($value$plusargs("test=%s", test));
    mesh_toggles = $test$plusargs("power_mesh");
  end

  // Mesh variant
  // The partial and idle runs hold the mesh bus. With +power_mesh it takes
  // new random words every fabric cycle as in the workload run, which the
  // bench's own mesh check still follows.
  always @(negedge bench.clk_fab) begin
    if (mesh_toggles)
      bench.mesh_random = 1;
  end

  // Window markers
  // The workload window is the bench's own throughput window, the partial
  // one follows the start of traffic and the idle one the link coming up
  // on every pair.
  always_comb begin
    case (test)
      "workload": marker = bench.latency_on;
      "partial":  marker = bench.source_enable[0];
      "idle":     marker = bench.window == 3'b000;
      default:    marker = 1'b0;
    endcase
  end

  power_window u_window (
    .clk    (bench.clk_link),
    .marker (marker),
    .window (window)
  );

  assign probe = bench.dut.power_probe;

endmodule
