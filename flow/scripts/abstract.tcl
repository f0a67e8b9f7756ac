# ===========================================================================
# abstract.tcl  LEF and timing view of a level
# ===========================================================================

# The SDC leaves the input drivers out of a timing view. The top's view
# times scan_en and test_mode against their zero budget, as the partition's
# does, and not by the layout flow's 10 ns bound.
set timing_view 1
set test_pins_held 1
source flow/scripts/load.tcl

# Parasitics
# The routed partition is read with its extraction, the placed one with
# estimates and ideal clocks.
if { [file tail $::env(STAGE_INPUT)] eq "final.odb" } {
  set ::clock_tree_built 1
  read_sdc flow/$level/flow.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner build/$level/final.spef
  }
} else {
  estimate_parasitics -placement
}

if { $::env(VIEW) eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
} else {
  write_timing_model -library_name [file rootname [file tail $::env(OUTPUT)]] $::env(OUTPUT)
}
