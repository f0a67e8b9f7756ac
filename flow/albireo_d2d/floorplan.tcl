# ===========================================================================
# floorplan.tcl  albireo_d2d outline, rows and tracks
# ===========================================================================

source flow/scripts/load.tcl

# Outline
# Six partitions in a row between channels and strips
source flow/albireo_d2d/outline.tcl
set die_width [expr { 6 * $partition_width + 7 * $channel }]
set die_height [expr { $partition_height + 2 * $strip }]
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um" $partition_width $partition_height $die_width $die_height]

set margin 1.08
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db build/$level/2_floorplan.odb
