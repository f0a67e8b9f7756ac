# ===========================================================================
# slvt_swap.tcl  Every RVT cell swapped to its SLVT twin, in memory
# ===========================================================================

set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match *_R $name] } {
    set twin [$database findMaster [string range $name 0 end-1]SL]
    if { $twin ne "NULL" } {
      $inst swapMaster $twin
    }
  }
}
