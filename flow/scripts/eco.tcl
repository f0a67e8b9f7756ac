# ===========================================================================
# eco.tcl  Timing ECO on the routed database
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

routing_setup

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
# extract_parasitics annotates one corner only, which left the slow corner
# without wires (+68 ps) and the fast one off by 55 ps of hold: each corner
# reads the extraction back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/14_eco_start.spef
foreach corner $corners {
  read_spef -corner $corner build/$level/14_eco_start.spef
}

# The port budgets count from the mean clock arrival when the constraints
# are read, so they are read with the extraction in place, and the load
# they set needs the extraction read once more. Read ahead of extraction,
# the reference took the clock wires as zero: after run T21's ECO the flow
# read -3.0 ps of hold, where sign-off read -8.3 ps at FF at the AHB
# inputs.
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner build/$level/14_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Misses
# Counting fanout violations stops OpenROAD with a segmentation fault in
# CheckFanouts, so fanout is read as the worst slack against its limit.
set setup  [sta::worst_slack -max]
set hold   [sta::worst_slack -min]
set slew   [sta::max_slew_violation_count]
set cap    [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_check_slack]
puts [format "misses: setup %.2f, hold %.2f, slew %d pins, capacitance %d pins, fanout slack %.1f" \
  $setup $hold $slew $cap $fanout]

# Nothing to repair
# The routed database is copied as it was read, and dated now so that make
# takes the stage as done.
if { $setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 && $fanout >= 0 } {
  puts "no setup, hold, slew, capacitance or fanout miss: routed database passed on unchanged"
  file copy -force $::env(STAGE_INPUT) build/$level/14_eco.odb
  file mtime build/$level/14_eco.odb [clock seconds]
  exit
}

# Repair
remove_fillers
set before [net_shapes]
global_route -start_incremental
# A new buffer's net has no global route yet, and rebuffering then stops
# (RSZ-0074): the ECO only sizes, swaps Vt and swaps pins for setup. Slew
# repair may buffer; where it stops, the ECO goes on without it.
# The top keeps the margins of its global routing. On run T23's route the
# repair without them left 37 pins over the slew limit at SS by its own
# reading, and a second pass with them left 3.
# The partition keeps 10: after run E16's second ECO one pin read
# 0.3219 ns of slew at SS against 0.32, where the repair had left it under.
set margins [expr { $level eq "albireo_d2d" ? "-slew_margin 20 -cap_margin 20" : "-slew_margin 10 -cap_margin 10" }]
if { [catch { repair_design {*}$margins } message] } {
  puts "repair_design stopped: $message"
}
# Setup is repaired to 20 ps over its limit, since the reroute takes that
# much back: E16's second ECO repaired setup to +1.3 ps on its extraction,
# and the routed result read -20.6 ps at SS (the receive buffer macro's
# read data into u_port_mbist/bist_pass).
repair_timing -setup -setup_margin 20 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
# Scan hops keep 8 ps: the reroute took about 4 ps from them, and after
# run E16's ECO 20 of them missed hold by up to 4.0 ps at FF.
repair_hold "" 8.0 0
legalize $level
# The top allows the thin mesh bus overflow, as its global route does, and
# leaves it to the detailed router.
set congestion [expr { $level eq "albireo_d2d" ? "-congestion_iterations 3 -allow_congestion" : "" }]
global_route -end_incremental {*}$congestion
set after [net_shapes]

# Nets whose pins changed or moved are counted. The router takes every
# net again from its guides, and with the other nets' wires kept it left 76
# of them open and stopped (segmentation fault, 13 minutes in): every
# signal wire is removed, and the nets are routed from the new guides.
set changed 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    incr changed
  }
}
puts "nets changed by the repair: $changed"
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

route_and_fill build/$level/14_eco_drc.rpt build/$level/14_eco_routed.odb

write_db build/$level/14_eco.odb
