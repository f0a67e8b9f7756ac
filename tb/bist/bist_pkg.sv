// ===========================================================================
// bist_pkg.sv  Shared state of the netlist memory test benches
// ===========================================================================

`timescale 1ns / 1ps

package bist_pkg;

  bit watching   = 1'b0;
  bit report_now = 1'b0;
  int planted    = 0;
  int failures   = 0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // Run bound of both benches
  task automatic watchdog();
    #200000;
    fail("watchdog at 200 us");
    $finish;
  endtask

  // Verdict of the bench itself; the ports and macros are judged from the log
  function automatic void conclude(input longint cycle);
    if ($test$plusargs("fault_macro") && planted != 1)
      fail($sformatf("the fault matches %0d macros", planted));
    $display("bench finished at %.1f ns, link cycle %0d, %0d failures", $realtime, cycle, failures);
    if (failures == 0)
      $display("BENCH DONE");
    else
      $display("BENCH FAILED");
  endfunction

  // Macro names are given below the bench's instance of the design
  function automatic string design_path(input string path);
    string marker;
    marker = ".dut.";
    for (int start = 0; start + marker.len() <= path.len(); start++) begin
      if (path.substr(start, start + marker.len() - 1) == marker)
        return path.substr(start + marker.len(), path.len() - 1);
    end
    return path;
  endfunction

endpackage
