# ===========================================================================
# cts.tcl  Clock trees, macro clocks and timing repair
# ===========================================================================

source flow/scripts/load.tcl

# Macro clock pins
# The tree builder gives macros a tree of their own, clocked well before the
# flops. Their clock pins leave the tree here and join the leaf nearest to
# them afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    lappend macro_clocks $iterm $net
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [expr { [llength $macro_clocks] / 2 }]"

# Trees
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Macro clocks on the leaves
# Each macro pin joins the leaf net below its old net whose driver is
# nearest to the pin.
proc leaf_nets { net } {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] && ![string match CLKBUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set below 1
    lappend leaves {*}[leaf_nets [$output getNet]]
  }
  if { !$below } {
    return [list $net]
  }
  return $leaves
}

foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $net
  set best_distance inf
  foreach leaf [lsort -unique [leaf_nets $net]] {
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Constraints with the built tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]

# Legal placement, then setup and hold repair
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement -verbose

# New cells join the supply nets
global_connect

report_clock_skew
write_db build/$level/11_cts.odb
