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

# Repeaters
# Each of the bus's three segments runs about 240 um of M6 over two
# partitions, and the longest reached 0.363 ns of slew at SS at a stage
# flop (run T21). Every segment gets a BUFx4 in each channel that it
# passes, level with its bit, so that no wire runs longer than about
# 125 um. They are fixed, so that no later stage moves them.
set channels {}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
for { set i 1 } { $i < [llength $partitions] } { incr i } {
  lappend channels [list [lindex $partitions [expr { $i - 1 }] 1] [lindex $partitions $i 0]]
}

proc cell_pin { cell port } {
  foreach pin [get_pins -of_objects $cell] {
    if { [sta::get_name [$pin port]] eq $port } {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $port"
}

proc pin_x { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return $x
}

set stage_flops {}
foreach cell [get_cells *] {
  if { [regexp {^u_mesh_s([12])[./].*\[(\d+)\]} [get_full_name $cell] -> stage bit]
       && [string match SDFH* [get_property $cell ref_name]] } {
    dict set stage_flops $stage $bit $cell
  }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_width [$buffer_master getWidth]
set repeaters 0
set used {}
dict for {bit first} [dict get $stage_flops 1] {
  set second [dict get $stage_flops 2 $bit]
  set y [lindex [[sta::sta_to_db_inst $first] getLocation] 1]
  set west [lindex [[[lindex [[$block findBTerm "mesh_in\[$bit\]"] getBPins] 0] getBBox] xMax]]
  set east [lindex [[[lindex [[$block findBTerm "mesh_out\[$bit\]"] getBPins] 0] getBBox] xMin]]
  set first_x [pin_x [cell_pin $first D]]
  set second_x [pin_x [cell_pin $second D]]
  # segment: net, and the x span of the wire it must cross
  foreach segment [list [list [get_nets -of_objects [cell_pin $first D]] $west $first_x] \
                        [list [get_nets -of_objects [cell_pin $first QN]] $first_x $second_x] \
                        [list [get_nets -of_objects [cell_pin $second QN]] $second_x $east]] {
    lassign $segment net from to
    foreach channel $channels {
      lassign $channel x0 x1
      if { $x0 <= $from || $x1 >= $to } {
        continue
      }
      set slot [expr { [dict exists $used $x0,$y] ? [dict get $used $x0,$y] : 0 }]
      dict set used $x0,$y [expr { $slot + 1 }]
      set x [expr { ($x0 + $x1) / 2 + $slot * ($buffer_width + 2 * $site) }]
      set x [expr { $row_x + $site * (($x - $row_x) / $site) }]
      set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name mesh_repeater_[incr repeaters] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]]
      set inst [sta::sta_to_db_inst $repeater]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set net [get_nets -of_objects [cell_pin $repeater Y]]
    }
  }
}
puts "mesh repeaters: $repeaters"

write_db build/$level/7_mesh.odb
