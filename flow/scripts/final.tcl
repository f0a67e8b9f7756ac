# ===========================================================================
# final.tcl  Extraction and the routed hand-off files
# ===========================================================================

source flow/scripts/load.tcl

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]

# Clock cells to LVT
# The plan keeps every clock tree cell LVT, but the tree builder takes its
# dummy loads (clkload*) in any threshold voltage. A cell and its LVT twin
# share one footprint and pin layout, so the swap needs no new routing.
set swapped 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "output" || ![sta::is_clock $pin] } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if { [$master isBlock] || ![regsub {_(R|SL)$} [$master getName] {_L} twin] } {
    continue
  }
  set lvt [[ord::get_db] findMaster $twin]
  if { $lvt eq "NULL" } {
    error "no LVT twin $twin for clock cell [$inst getName]"
  }
  $inst swapMaster $lvt
  incr swapped
}
puts "clock cells swapped to LVT: $swapped"

# Databases and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db build/$level/final.odb

# Cells with no signal pin (taps and fill) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/$level/final.v
write_def build/$level/final.def

# Parasitics
# The kit has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/final.spef

# Timing with extracted parasitics
foreach corner $corners {
  read_spef -corner $corner build/$level/final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# The top pads its own link registers to the partition's mean latency
if { $level eq "d2d_port" } {
  set latency [open build/$level/final_latency.tcl w]
  foreach corner $corners {
    puts $latency "set port_latency($corner) [mean_clock_arrival clk_link $corner]"
  }
  close $latency
}

