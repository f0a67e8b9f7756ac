# ===========================================================================
# final.tcl  Extraction and the routed hand-off files
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]

# Clock cells to LVT
# The ECO has timed them as LVT already, so nothing should be left to swap.
lvt_clock_cells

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

