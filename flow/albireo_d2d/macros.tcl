# ===========================================================================
# macros.tcl  albireo_d2d partitions and placement regions
# ===========================================================================

source flow/scripts/load.tcl

source flow/albireo_d2d/outline.tcl

# Partitions
for { set p 0 } { $p < 6 } { incr p } {
  set x [expr { $channel + $p * ($partition_width + $channel) }]
  place_macro -macro_name u_port$p -location [list $x $strip] -orientation R0
}

# Register block region
# The AHB-Lite registers, power control and status synchronizers are kept in
# the north strip over the centre channel, beside their pins. Every word
# that the AHB-Lite read mux selects comes from these units, so the region
# binds them. Repair buffers join no group and may leave it.
set members {}
foreach inst [$block getInsts] {
  if { [regexp {^u_(ahb_regs|pwr_ctrl|status_sync|rst_)} [$inst getName]] } {
    lappend members $inst
  }
}
puts "north centre group: [llength $members] cells"
if { [llength $members] } {
  set centre [expr { [[$block getDieArea] dx] / 2.0 / $dbu }]
  set die_height [expr { [[$block getDieArea] dy] / double($dbu) }]
  set region [odb::dbRegion_create $block north_centre]
  odb::dbBox_create $region \
    [expr { round(($centre - 60.0) * $dbu) }] [expr { round(($die_height - $strip) * $dbu) }] \
    [expr { round(($centre + 60.0) * $dbu) }] [expr { round($die_height * $dbu) }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region north_centre]
  foreach inst $members {
    $group addInst $inst
  }
}

write_db build/$level/3_macros.odb
