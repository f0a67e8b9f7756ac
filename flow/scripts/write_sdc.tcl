# ===========================================================================
# write_sdc.tcl  Constraints of one mode for the hand-off
# ===========================================================================

source flow/scripts/load.tcl

# The port budgets are read again once the extraction is in, so that they
# count from the routed layout's mean clock arrival.
foreach corner $corners {
  read_spef -corner $corner build/$level/final.spef
}
set ::clock_tree_built 1
read_sdc flow/$level/$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 build/$level/final_$::env(MODE).sdc
