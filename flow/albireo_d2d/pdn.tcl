# ===========================================================================
# pdn.tcl  albireo_d2d power grid and microbump feed points
# ===========================================================================

source flow/scripts/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]

# Microbumps
# 40 um pitch, floor(width / 40) columns and floor(height / 40) rows centred
# on the die, VDD and VSS in a checkerboard.
set pitch 40.0
set columns [expr { int(floor($die_width / $pitch)) }]
set rows [expr { int(floor($die_height / $pitch)) }]
set bump_x0 [expr { ($die_width - ($columns - 1) * $pitch) / 2 }]
set bump_y0 [expr { ($die_height - ($rows - 1) * $pitch) / 2 }]
set bumps {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $bump_x0 + $column * $pitch }]
    set y [expr { $bump_y0 + $row * $pitch }]
    lappend bumps [list [expr { ($column + $row) % 2 ? "VSS" : "VDD" }] $x $y]
  }
}
puts "bumps: $columns columns, $rows rows, first at $bump_x0 $bump_y0"

# Core grid
# Outside the partitions M7 stays sparse, for the pins' straight paths
# through the strips. M6 has narrow pairs every 84 tracks (5.376 um) over
# the whole die, each 0.048 um clear of a track so that it blocks exactly
# 13, and the mesh bus pins take the tracks between them
# (flow/albireo_d2d/pins.order). The global router counts only four M6
# tracks in a 0.57 um cell over the partitions, so the bus needs three
# tracks a bit, and wider or denser M6 overflowed it on the bus.
# M8 and M9 carry power only. M8 has 2 um straps (its MAXWIDTH) at the
# deck's 1 um spacing for wide M8. M9 has 2 um straps every 4 um, VDD and
# VSS alternating, with one VSS and VDD pair centred 2 um west and east of
# each bump column, under its pad. pdngen measures an offset to the first
# strap's centre and puts VSS first.
# Widths, spacings, pitches and offsets in um. GRID_STRAPS, a list of names
# and values such as "M6_pitch 10.752 partition_M6 0.544", overrides them
# for the grid study (flow/scripts/grid_study.tcl), and GRID_OUTPUT then
# names the database; the flow sets neither.
set straps [dict create M6 0.288 M6_pitch 5.376 M6_offset 2.776 M7 0.544 M7_pitch 10.8 \
  M8 2.0 M8_spacing 1.0 M8_pitch 6.0 M9 2.0 M9_spacing 2.0 M9_pitch 8.0 \
  partition_M6 0 partition_M6_pitch 2.688 partition_M6_offset 0.368 \
  partition_M7 0.544 partition_M7_pitch 1.35 partition_M7_offset 1.0]
if { [info exists ::env(GRID_STRAPS)] } {
  set straps [dict merge $straps $::env(GRID_STRAPS)]
  puts "grid study straps: $straps"
}
foreach layer {M8 M9} {
  set half($layer) [expr { ([dict get $straps $layer] + [dict get $straps ${layer}_spacing]) / 2.0 }]
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [dict get $straps M6] -spacing 0.096 -pitch [dict get $straps M6_pitch] \
  -offset [dict get $straps M6_offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $straps M7] -spacing 0.096 -pitch [dict get $straps M7_pitch] -offset 1.0
foreach layer {M8 M9} origin [list [expr { $bump_y0 - $core_y0 }] [expr { $bump_x0 - $core_x0 }]] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $straps $layer] -spacing [dict get $straps ${layer}_spacing] \
    -pitch [dict get $straps ${layer}_pitch] -offset [expr { fmod($origin - $half($layer) + 40.0, [dict get $straps ${layer}_pitch]) }]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants V6 cuts 45 nm apart, which pdngen's default arrays
# break, so the M6 to M7 cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M5 straps every 2.7 um a net, with a pair more at
# each row end beside a macro, and every M6 strap has a via array on each
# pin of its net. Over each partition M7 takes 0.544 um pairs every 1.35 um
# in place of the core's, as no signal needs M7 there. A study may add M6
# pairs (partition_M6), which the bus cannot share in the global router's
# view.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells d2d_port -halo {1.08 1.08 1.08 1.08}
foreach layer {M6 M7} {
  if { [dict get $straps partition_$layer] > 0 } {
    add_pdn_stripe -grid partitions -layer $layer -width [dict get $straps partition_$layer] -spacing 0.096 \
      -pitch [dict get $straps partition_${layer}_pitch] -offset [dict get $straps partition_${layer}_offset]
  }
}
add_pdn_connect -grid partitions -layers {M5 M6}
if { [dict get $straps partition_M6] > 0 || [dict get $straps partition_M7] > 0 } {
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partitions -layers {M7 M8}
}

pdngen

# Mesh bus tracks
# Each bus bit runs straight from mesh_in to mesh_out on its pins' M6
# track, so no M6 strap may come within the layer's wide-metal spacing
# (0.072 um) of that track anywhere across the die. A study grid is only
# reported, since its drop is of interest even where the bus cannot use it.
# The check comes ahead of check_power_grid, which takes minutes on this
# grid against seconds for pdngen, so that a bad pin plan stops at once.
set clearance [expr { round((0.072 + 0.016) * $dbu) }]
set strap_rows {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M6" } {
        lappend strap_rows [list [expr { [$wire yMin] - $clearance }] [expr { [$wire yMax] + $clearance }]]
      }
    }
  }
}
set covered {}
foreach bterm [$block getBTerms] {
  if { ![string match mesh_* [$bterm getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach row $strap_rows {
    if { $y > [lindex $row 0] && $y < [lindex $row 1] } {
      lappend covered [$bterm getName]
      break
    }
  }
}
puts "mesh bus pins on a track an M6 strap blocks: [llength $covered]"
if { [llength $covered] > 0 && ![info exists ::env(GRID_STRAPS)] } {
  error "M6 straps block the tracks of [llength $covered] mesh bus pins, first [lrange $covered 0 3]"
}

check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for sign-off, on the M9 straps under each bump
# A bump is taken as a 16 um pad joined to its net's strap along 12 um of
# it: seven points 2 um apart. One point at the bump centre fell between the
# solver's nodes on the VSS straps, which lifted every VSS node by about
# 20 mV (VSS 54.4 mV against VDD 27.3 mV on the placed T10 database, in the
# project's own analysis); with seven, the two rails read 23.1 and 23.9 mV.
puts "power.sources"
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump name x y
    if { $name eq $net } {
      foreach dy {-6 -4 -2 0 2 4 6} {
        lappend points [format {["M9", %.2f, %.2f]} [expr { $net eq "VDD" ? $x + 2.0 : $x - 2.0 }] [expr { $y + $dy }]]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}

write_db [expr { [info exists ::env(GRID_OUTPUT)] ? $::env(GRID_OUTPUT) : "build/$level/6_pdn.odb" }]
