# ===========================================================================
# detail_route.tcl  Detailed routing, fill and the final database
# ===========================================================================

source flow/scripts/load.tcl

set top_layer [dict get {d2d_port M5 albireo_d2d M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
read_guides build/$level/12_global_route.guide

# Routing
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc build/$level/13_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Fill
filler_placement {FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement

write_db build/$level/13_detail_route.odb
