// ===========================================================================
// power_port_tb.sv  Partition bench with an activity window
// ===========================================================================

`timescale 1ns/1ps

module power_port_tb (
  output logic                   window,
  output logic [`POWER_NETS-1:0] probe
);

  d2d_port_tb bench ();

  string test = "workload";
  logic  marker;

  initial void'($value$plusargs("test=%s", test));

  // Window markers
  // The workload window follows the source's start, the idle one the
  // statistics reset that opens the bench's own idle measurement.
  always_comb begin
    case (test)
      "workload": marker = bench.source_enable != 4'd0;
      "idle":     marker = bench.stats_clear;
      default:    marker = 1'b0;
    endcase
  end

  power_window u_window (
    .clk    (bench.clk_link),
    .marker (marker),
    .window (window)
  );

  bind fakeram7_64x256 power_macro_count #(.KIND("fakeram7_64x256")) u_power_count (
    .clk_a    (clk),
    .enable_a (ce_in | we_in),
    .clk_b    (1'b0),
    .enable_b (1'b0)
  );

  bind fakeregfile_64x64 power_macro_count #(.KIND("fakeregfile_64x64")) u_power_count (
    .clk_a    (wclk),
    .enable_a (wen_in),
    .clk_b    (rclk),
    .enable_b (ren_in)
  );

  assign probe = bench.dut.power_probe;

endmodule
