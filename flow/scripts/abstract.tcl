# ===========================================================================
# abstract.tcl  Partition LEF and timing view from placement
# ===========================================================================

# The SDC leaves the input drivers out of a timing view
set timing_view 1
source flow/scripts/load.tcl

estimate_parasitics -placement

if { $::env(VIEW) eq "lef" } {
  write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
} else {
  set corner $::env(CORNERS)
  write_timing_model -library_name ${level}_$corner build/$level/${level}_$corner.lib
}
