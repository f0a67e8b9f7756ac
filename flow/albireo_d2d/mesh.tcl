# ===========================================================================
# mesh.tcl  Mesh stage flops in bit order along their channels
# ===========================================================================

source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
set row_height [expr { round(0.27 * $dbu) }]
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Each stage's flop of bit i stands level with mesh_in[i] in the channel of
# the stage, so that the bus runs straight along its M6 tracks. The flops
# are fixed before detailed placement legalizes the rest around them.
foreach stage {u_mesh_s1 u_mesh_s2} channel {{u_port1 u_port2} {u_port3 u_port4}} {
  set x0 [[[$block findInst [lindex $channel 0]] getBBox] xMax]
  set x1 [[[$block findInst [lindex $channel 1]] getBBox] xMin]
  set placed 0
  foreach inst [$block getInsts] {
    if { ![regexp "^$stage\[./\].*\\\[(\\d+)\\\]" [$inst getName] -> bit] } {
      continue
    }
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [lindex [[$block findBTerm "mesh_in\[$bit\]"] getBPins] 0]
    set y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 }]
    set y [expr { $row_height * round(double($y) / $row_height) }]
    set x [expr { ($x0 + $x1) / 2 - [[$inst getMaster] getWidth] / 2 }]
    $inst setLocation $x $y
    $inst setOrient [dict get $orients $y]
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "$stage: $placed flops"
}

write_db build/$level/8_mesh.odb
