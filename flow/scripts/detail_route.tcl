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
# stops after its first iteration. The later ones took 36 of E16's 57
# minutes, where clearing the last violations is slow. A second iteration
# does not make the extraction closer to the reroute's: on one global
# route, the reroute took up to 15.0 ps of hold at FF from the endpoints
# behind input ports after one iteration (E18) and 14.1 ps after two
# (E18b), 5% of them losing over 6.3 and 5.6 ps; the ECO's hold margin
# covers it.
route_and_fill build/$level/13_route_drc.rpt build/$level/13_detail_route_routed.odb 0

write_db build/$level/13_detail_route.odb
