# ===========================================================================
# global_place.tcl  Timing-driven global placement
# ===========================================================================

source flow/scripts/load.tcl

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# New cells join the supply nets
global_connect

write_db build/$level/8_global_place.odb
