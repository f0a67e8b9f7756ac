# ===========================================================================
# global_route.tcl  Global routing, antenna repair and timing repair
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

# Layers, their adjustments and the partitions' M7 (repair.tcl)
routing_setup

# M5 over the memory macros' pin columns
# The memory macros block M1 to M4 over their whole area, pins included,
# and leave M5 open, so the router may come down into a pin column from
# M5. After run E19's ECO the net of the retry macro's wd_in[163] did so
# at u_retry_buf/g_macro[1] (a V4 via 0.094 um inside the pin edge, on the
# pin of wd_in[94]), and the reroute ended with two shorts there after 51
# iterations. An M5 obstruction 0.3 um deep over each macro's pin column,
# from its lowest signal pin to its highest, leaves the pins to M4 from
# outside the macro (run E19b). Every signal pin of both macros lies on
# one edge (x 0 to 0.036 um in the LEF).
set obstructed 0
set m5 [[$block getTech] findLayer M5]
set depth [expr { round(0.3 * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend pins [$iterm getBBox]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap pin $pins { $pin yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap pin $pins { $pin yMax }]]
  if { $x0 == [$box xMin] && $x1 - $x0 < $depth } {
    odb::dbObstruction_create $block $m5 $x0 $y0 [expr { $x0 + $depth }] $y1
  } elseif { $x1 == [$box xMax] && $x1 - $x0 < $depth } {
    odb::dbObstruction_create $block $m5 [expr { $x1 - $depth }] $y0 $x1 $y1
  } else {
    error "[$inst getName]: signal pins not on one edge"
  }
  incr obstructed
}
puts "M5 obstructions over macro pin columns: $obstructed"

# Routing
pin_access
# At the top the last overflow is one wire too many in cells along the mesh
# bus, where four bits share a 0.57 um cell that a strap leaves three tracks
# in. Thirteen extra iterations of 90 to 150 s each did not clear it (run
# T17), while the detailed router moves such a wire by a track. The top
# allows it after three, in each incremental route too.
set congestion [expr { $level eq "albireo_d2d" ? "-congestion_iterations 3 -allow_congestion" : "" }]
global_route {*}$congestion -congestion_report_file build/$level/12_congestion.rpt -verbose

# Repair with routed parasitics
# The constraints are read with the routed estimate in place, since the
# port budgets count from the mean clock arrival at that moment. The
# clocks are propagated first: the estimate leaves the nets of an ideal
# clock without parasitics, and read so, the constraints took a reference
# register 17 ps over the mean arrival of the top's link registers at SS
# (which read 562 ps without clock wires against 733 ps with them, run
# T26's tree stage) while the flow's later timing counted the wires.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]

# Slew and load repair
# Long horizontal wires in the top's bundles along the north strip extract
# at up to 0.28 fF/um, where the kit's estimate takes 0.18 to 0.19. In run
# T23 a configuration word driven by an INVx2 over 230 um of M6 was
# estimated here at 44 fF and extracted at 68 fF, which gave 0.56 ns of
# slew at SS. The top's repair estimates M2, M4 and M6 at 0.28 fF/um with
# the kit's resistance, and the kit's values return for timing repair. The
# margins cover repair_design stopping short of the limit, which left 23 of
# those drivers up to 37 ps over on its own estimate.
set margins {}
if { $level eq "albireo_d2d" } {
  foreach {layer resistance} {M2 4.62311E-02 M4 2.03083E-02 M6 1.18619E-02} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.28
  }
  set margins {-slew_margin 20 -cap_margin 20}
}
estimate_parasitics -global_routing
repair_design {*}$margins
source $platform/setRC.tcl
global_route -start_incremental
legalize $level
global_route -end_incremental {*}$congestion -congestion_report_file build/$level/12_congestion_repair.rpt

# The partition's route after timing repair is allowed ten iterations and
# then left to the detailed router. In run E5 the hold buffers of the 25 ps
# input margin crowded the chunk register in the north-west corner, and
# this route had not converged after 35 minutes; routed afresh with 20
# iterations, the same placement kept 91 overflows, all there.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
# The top's scan hops keep a margin of 8 ps. Its ECO reroutes the whole top,
# and run T25 without it read hold misses of up to 9.0 ps at FF on ten scan
# hops in u_mesh_s2 and 3.3 ps at SS on four into u_pwr_ctrl after routing,
# each with most of the shift cycle to give. The partition keeps none (its
# misses go to the ECO; with a margin of 10 ps and a wire split, run H2
# lost 70 ps of setup).
# The top takes the endpoint delay cells alone, as at its tree stage.
if { $level eq "albireo_d2d" } {
  repair_hold global_routing 8.0 0
} else {
  repair_hold global_routing 0.0
}

# Slew repair after hold repair
# Hold repair runs after the last slew repair and checks its cells against
# this estimate alone: in run E13 an HB4xp67 it added on scan_en drove three
# SE pins 25 um apart at up to 0.342 ns at SS once extracted. The delay
# cells keep their size, and their nets are buffered where they need it.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
set_dont_touch $delay_cells
repair_design {*}$margins
unset_dont_touch $delay_cells
global_route -start_incremental
legalize $level
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file build/$level/12_congestion_timing.rpt

# The kit has no antenna rules and no diode cell, so antenna repair is left
# out: it found nothing in the partition (run G6), and at the top the
# estimate after it found no routes (EST-0005, run T17). The database and
# guides are written ahead of the estimate.

# New cells join the supply nets
global_connect
write_db build/$level/12_global_route.odb
write_guides build/$level/12_global_route.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
