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
# through the strips, and M6 is sparse everywhere, for the mesh bus. M8 and
# M9 carry power only, so both are 2 um straps (M8's MAXWIDTH, and the
# deck's M9.W.5) every 4 um, VDD and VSS alternating. One VSS and VDD pair is centred 2 um west
# and east of each bump column, under its pad. pdngen measures an offset to
# the first strap's centre and puts VSS first.
# Widths, spacings and pitches in um. GRID_STRAPS, a list of names and
# values such as "M7_pitch 5.4 partition_M6 0.544", overrides them for the grid
# study (flow/scripts/grid_study.tcl), and GRID_OUTPUT then names the
# database; the flow sets neither.
set straps [dict create M6 0.288 M6_pitch 10.8 M7 0.544 M7_pitch 10.8 \
  M8 2.0 M8_spacing 2.0 M8_pitch 8.0 M9 2.0 M9_spacing 2.0 M9_pitch 8.0 \
  partition_M6 0 partition_M6_pitch 2.7 partition_M7 0.544 partition_M7_pitch 2.7]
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
add_pdn_stripe -grid core -layer M6 -width [dict get $straps M6] -spacing 0.096 -pitch [dict get $straps M6_pitch] -offset 1.0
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
# Their supply pins are M5 straps every 2.7 um a net, and every M6 strap
# has a via array on each pin of its net. Over each partition M7 takes
# 0.544 um pairs every 2.7 um in place of the core's, as no signal needs
# M7 there. M6 keeps the core's straps, because the mesh bus runs straight
# across the partitions on M6: denser M6 straps (partition_M6 0.544 at
# 2.7) bring the drop within the limit, but leave half the bus bits without
# a straight track and overflow the global router.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells d2d_port -halo {1.08 1.08 1.08 1.08}
foreach layer {M6 M7} {
  if { [dict get $straps partition_$layer] > 0 } {
    add_pdn_stripe -grid partitions -layer $layer -width [dict get $straps partition_$layer] -spacing 0.096 \
      -pitch [dict get $straps partition_${layer}_pitch] -offset 1.0
  }
}
add_pdn_connect -grid partitions -layers {M5 M6}
if { [dict get $straps partition_M6] > 0 || [dict get $straps partition_M7] > 0 } {
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partitions -layers {M7 M8}
}

pdngen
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
