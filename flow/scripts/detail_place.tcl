# ===========================================================================
# detail_place.tcl  Electrical repair and detailed placement
# ===========================================================================

source flow/scripts/load.tcl

# Sequential cells are held to LVT ahead of the repairs, so that the
# timing they measure is the timing kept
source flow/scripts/repair.tcl

# Port buffers, then slew, load and fanout repair
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

legalize $level
optimize_mirroring
check_placement -verbose

# New cells join the supply nets
global_connect

write_db build/$level/10_detail_place.odb
