# ===========================================================================
# floorplan.tcl  d2d_port outline, rows and tracks
# ===========================================================================

source flow/scripts/load.tcl

# Cell and macro area
# Flops are counted at the area of the scan flop that replaces them.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization 0.52
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# Outline
# Six partitions in a row with 12 um channels and margins, and 12 um strips
# north and south, make a 4:1 die when 6 * width - 4 * height = 12 um.
set height [expr { (-12.0 + sqrt(144.0 + 96.0 * $core_area)) / 8.0 }]
set width [expr { $core_area / $height }]
set grid 2.16
set margin 1.08
set die_width [expr { $grid * ceil(($width + 2 * $margin) / $grid) }]
set die_height [expr { $grid * ceil(($height + 2 * $margin) / $grid) }]
puts [format "die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db build/$level/2_floorplan.odb
