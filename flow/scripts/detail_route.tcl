# ===========================================================================
# detail_route.tcl  Detailed routing, fill and the final database
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

set top_layer [dict get {d2d_port M5 albireo_d2d M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
read_guides build/$level/12_global_route.guide

# Routing and fill
# This route only gives the ECO its extraction, and the ECO removes every
# signal wire and routes the whole level again from its own guides, so it
# stops after its second iteration. The later ones took 36 of E16's 57
# minutes, where clearing the last violations is slow. One iteration is
# too few: its wire per um is the same (run E17b, 0.220 fF/um), but in the
# closing run of commit 4831345 the reroute took up to 15.0 ps of hold at
# FF from endpoints behind input ports (5% of them lost over 6.3 ps),
# where after E17's two iterations it took at most 5.7 ps.
route_and_fill build/$level/13_route_drc.rpt build/$level/13_detail_route_routed.odb 1

write_db build/$level/13_detail_route.odb
