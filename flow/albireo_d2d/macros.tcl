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
# the centre channel, between partitions 2 and 3, and in the piece of the
# north strip above it, beside the AHB-Lite pins. Every word that the
# AHB-Lite read mux selects comes from these units, so the region binds
# them. Repair buffers join no group and may leave it. Over the centre
# channel alone in the north strip (120 by 12 um), the region took the room
# of the fabric port buffers of partitions 2 and 3, whose pins lie under it
# at the die's edge and at the partitions' north edges, and global routing
# overflowed by 448,849 around it (run T14); after the buffers' own nets,
# the fabric data nets were the ones its horizontal overflow named most.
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
    [expr { round(($centre - $channel / 2.0) * $dbu) }] [expr { round($strip * $dbu) }] \
    [expr { round(($centre + $channel / 2.0) * $dbu) }] [expr { round($die_height * $dbu) }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region north_centre]
  foreach inst $members {
    $group addInst $inst
  }
}

write_db build/$level/3_macros.odb
