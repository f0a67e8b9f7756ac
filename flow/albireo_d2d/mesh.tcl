# ===========================================================================
# mesh.tcl  Mesh stage flops in bit order along their channels
# ===========================================================================

source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
set row_height [expr { round(0.27 * $dbu) }]
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  set row_x [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
}

# Each stage's flop of bit i stands level with mesh_in[i] in the channel of
# the stage, so that the bus runs straight along its M6 tracks. The flops
# are fixed before detailed placement legalizes the rest around them.
set pitch 0
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] getMasters] {
  if { [string match SDFH* [$master getName]] } {
    set pitch [expr { max($pitch, [$master getWidth] + 2 * $site) }]
  }
}

foreach stage {u_mesh_s1 u_mesh_s2} channel {{u_port1 u_port2} {u_port3 u_port4}} {
  set x0 [[[$block findInst [lindex $channel 0]] getBBox] xMax]
  set x1 [[[$block findInst [lindex $channel 1]] getBBox] xMin]
  set placed 0
  set used {}
  foreach inst [$block getInsts] {
    # Register names keep the netlist's escaped brackets (bus_out\[7\])
    if { ![regexp "^$stage\[./\].*\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit] } {
      continue
    }
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [lindex [[$block findBTerm "mesh_in\[$bit\]"] getBPins] 0]
    set y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 }]
    set y [expr { $row_height * round(double($y) / $row_height) }]
    # Bits closer than a row share it, side by side from the channel's
    # middle, each in a slot that the largest scan flop fits when timing
    # repair resizes it
    set slot [expr { [dict exists $used $y] ? [dict get $used $y] : 0 }]
    dict set used $y [expr { $slot + 1 }]
    set x [expr { ($x0 + $x1) / 2 - $pitch + $slot * $pitch }]
    set x [expr { $row_x + $site * (($x - $row_x) / $site) }]
    # Orientation first, because setLocation places the box's lower left
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "$stage: $placed flops"
}

write_db build/$level/7_mesh.odb
