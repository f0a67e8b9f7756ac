# ===========================================================================
# macros.tcl  d2d_port retry and receive buffer placement
# ===========================================================================

source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

proc instances_of { master } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc soft_blockage { x0 y0 x1 y1 } {
  set dbu [$::block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $::block \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}

# Retry buffers
# Stacked at the west edge and mirrored, so that their pin edge faces the
# transmit logic. The stack starts 20 um up to leave the PHY transmit pins
# and egress logic a clear band along the south edge.
set retry_width 33.25
set retry_height 46.8
set retry_y [expr { $core_y0 + 20.52 }]
foreach name [instances_of fakeram7_64x256] {
  place_macro -macro_name $name -location [list $core_x0 $retry_y] -orientation MY
  set retry_y [expr { $retry_y + $retry_height + 2.88 }]
}
set retry_top [expr { $retry_y - 2.88 }]

# Receive buffers
# Two columns of four in the upper east half, pin edges west. The first four
# banks (the chunk's low beat) form the west column, top to bottom. The
# channel between the columns carries the east column's wires, and gaps
# between the west column's banks let them cross to the logic on M2 and M4,
# which the banks block.
set bank_width 8.36
# Banks are 28 um tall and stacked at 28.08, a multiple of the row and M4
# pitches, because place_macro snaps each one onto the M4 track grid.
set bank_height 28.08
set channel 10.8
set east_x [expr { $core_x1 - $bank_width }]
set west_x [expr { $east_x - $channel - $bank_width }]
set bank_top [expr { $core_y1 - 15.12 }]
set banks [instances_of fakeregfile_64x64]
set gap 4.32
for { set k 0 } { $k < [llength $banks] } { incr k } {
  set row [expr { $k % 4 }]
  if { $k < 4 } {
    set x $west_x
    set y [expr { $bank_top - ($row + 1) * $bank_height - $row * $gap }]
  } else {
    set x $east_x
    set y [expr { $bank_top - ($row + 1) * $bank_height }]
  }
  place_macro -macro_name [lindex $banks $k] -location [list $x $y] -orientation R0
}
set bank_bottom [expr { $bank_top - 4 * $bank_height - 3 * $gap }]

# Pin-side soft blockages
# Global placement keeps logic off the pin edges and out of the channel, so
# that hold and repair buffers find room there later.
set pin_band 4.32
soft_blockage [expr { $core_x0 + $retry_width }] [expr { $core_y0 + 20.52 }] \
  [expr { $core_x0 + $retry_width + $pin_band }] $retry_top
soft_blockage [expr { $west_x - $pin_band }] $bank_bottom $west_x $bank_top
soft_blockage [expr { $west_x + $bank_width }] $bank_bottom $east_x $bank_top

# Fabric transmit pin band
# Global placement packed the chunk register, its port buffers and its
# delay cells into the four rows under the fabric transmit pins, which then
# did not route (run E6), while the rows below stood half empty. The band
# is kept free of logic in global placement, so that the flops stand below
# it and the buffers and delay cells added later fill it.
set band [expr { 4 * 2.7 }]
soft_blockage $core_x0 [expr { $core_y1 - $band }] [expr { $core_x0 + 0.47 * ($core_x1 - $core_x0) }] $core_y1

write_db build/$level/3_macros.odb
