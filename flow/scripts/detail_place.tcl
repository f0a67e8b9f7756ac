# ===========================================================================
# detail_place.tcl  Electrical repair and detailed placement
# ===========================================================================

source flow/scripts/load.tcl

# Port buffers, then slew, load and fanout repair
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# At the top, the register block shares the north strip over the centre
# with the fabric port buffers of partitions 2 and 3, which are added after
# global placement. Those buffers need up to 40 um of travel to find room.
if { $level eq "albireo_d2d" } {
  detailed_placement -max_displacement {2000 200}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# New cells join the supply nets
global_connect

write_db build/$level/10_detail_place.odb
