# ===========================================================================
# flop_rvt.tcl  One LVT scan flop swapped to RVT, in memory
# ===========================================================================

set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDFH*_L $name] } {
    $inst swapMaster [$database findMaster [string range $name 0 end-1]R]
    break
  }
}
