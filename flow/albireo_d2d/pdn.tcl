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
# M6 straps are sparse, to leave M6 tracks to the mesh bus. Each bump column
# has a VSS and a VDD strap on M9, centred 2 um west and east of the bump,
# both under its pad. pdngen measures an offset to the first strap's centre
# and puts VSS first.
# Widths, spacings and the M6 pitch in um. GRID_STRAPS, a Tcl dict such as
# {M7 2.0 M9 6.0 M9_spacing 2.0}, overrides them for the grid study
# (flow/scripts/grid_study.tcl), and GRID_OUTPUT then names the database;
# the flow sets neither.
set straps [dict create M6 0.288 M6_pitch 10.8 M7 0.544 M8 1.6 M8_spacing 2.4 M9 1.6 M9_spacing 2.4]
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
add_pdn_stripe -grid core -layer M7 -width [dict get $straps M7] -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width [dict get $straps M8] -spacing [dict get $straps M8_spacing] -pitch 20.0 \
  -offset [expr { fmod($bump_y0 - $half(M8) - $core_y0 + 40.0, 20.0) }]
add_pdn_stripe -grid core -layer M9 -width [dict get $straps M9] -spacing [dict get $straps M9_spacing] -pitch $pitch \
  -offset [expr { fmod($bump_x0 - $half(M9) - $core_x0 + 40.0, $pitch) }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants V6 cuts 45 nm apart, which pdngen's default arrays
# break, so the M6 to M7 cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M5 straps, joined from M6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells d2d_port -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M5 M6}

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
