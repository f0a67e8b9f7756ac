# ===========================================================================
# eco.tcl  Timing ECO on the routed database
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

set top_layer [dict get {d2d_port M5 albireo_d2d M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]

# Pins and places of every net, to find the nets that the repair touches
proc net_shapes { } {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Repair
remove_fillers
set before [net_shapes]
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_hold
legalize $level
global_route -end_incremental
set after [net_shapes]

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "nets routed again: $rerouted"

route_and_fill build/$level/14_eco_drc.rpt build/$level/14_eco_routed.odb

write_db build/$level/14_eco.odb
