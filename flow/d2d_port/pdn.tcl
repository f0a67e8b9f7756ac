# ===========================================================================
# pdn.tcl  d2d_port power grid, M5 supply pins
# ===========================================================================

source flow/scripts/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the partition's supply pins, joined by the top's M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Row end straps
# A row that ends beside a macro meets the pattern's straps from one side
# only, up to 1.8 um in. Clock leaf buffers at such ends in the receive
# channel drew 3.79 mV (0.54%) through one via stack (signoff ir, run E13),
# so each such end gets a pair of its own one site inside it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set pair 0.312
set site 0.054
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] > [$core xMin] } {
    dict set ends [$box xMin] [expr { [$box xMin] / double($dbu) + $site }]
  }
  if { [$box xMax] < [$core xMax] } {
    dict set ends [$box xMax] [expr { [$box xMax] / double($dbu) - $site - $pair }]
  }
}

# New pair unless the pattern has one there
# Strap edges stay on the 24 nm grid of the pattern's, the kit deck's M5
# grid (M5.AUX.1). pdngen measures an offset to the first strap's centre.
dict for {end left} $ends {
  set left [expr { round($left / 0.024) * 0.024 }]
  set pattern [expr { $core_x0 + 0.24 + round(($left - $core_x0 - 0.24) / 2.7) * 2.7 }]
  if { abs($pattern - $left) < $pair + 0.3 } {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset [expr { $left + 0.06 - $core_x0 }] \
    -number_of_straps 1
  puts [format "row end %.3f: straps from %.3f" [expr { $end / double($dbu) }] $left]
}

# Macros
# Their supply pins are M4 rails, crossed by the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/6_pdn.odb
