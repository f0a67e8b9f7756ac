// ===========================================================================
// reset_check_pkg.sv  Failure count shared by the reset benches
// ===========================================================================

`timescale 1ns / 1ps

package reset_check_pkg;

  localparam int REPORT_LIMIT = 20;

  int failures = 0;
  bit checking = 1'b0;

  function automatic void start_checks();
    checking = 1'b1;
    $display("checking from %0t ps", $realtime);
  endfunction

  function automatic void report(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("%0t ps  %s", $realtime, message);
  endfunction

  function automatic void expect_known(input string name, input logic [575:0] value);
    if ($isunknown(value))
      report({name, " unknown"});
  endfunction

  function automatic void expect_value(input string name, input logic [3:0] value, input logic [3:0] expected);
    if (value !== expected)
      report($sformatf("%s is %0b in reset, expected %0b", name, value, expected));
  endfunction

endpackage
