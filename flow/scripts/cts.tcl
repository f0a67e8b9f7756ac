# ===========================================================================
# cts.tcl  Clock trees, latency padding and timing repair
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

# The top's trunk and balancing
if { $level eq "albireo_d2d" } {
  source flow/albireo_d2d/clock_tree.tcl
}

# Trees
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default. The macros stay on the tree as sinks, so that the
# builder balances them with the registers of their gate.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
# With a list of roots, a net behind a clock gate gets a tree only if it is
# listed: left out, six gates each drove their 19 to 25 registers directly
# at up to 0.42 ns of slew (run T17).
set tree_nets {}
if { $level eq "albireo_d2d" } {
  set roots [list [partition_trunk] clk_fab]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  set tree_nets [list -clk_nets $roots]
}
# Leaves are built for a clock pin slew of 50 ps at TT, against a limit of
# 60 ps. Clustered by the sink buffer's load limit, a leaf of 21 registers
# reached 60.016 ps (run E4); at most 16 sinks within 40 um leave margin.
clock_tree_synthesis \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  {*}$tree_nets

# Outlying sinks
# The builder's clusters can keep a sink far from its leaf buffer: in run
# T20 u_ahb_regs.cfg_write[0] hung 120 um from its leaf, among 14 registers
# of the first mesh stage, and its leaf net reached 247 ps of slew at TT.
# Every sink further than the limit from its leaf buffer moves to the
# nearest leaf buffer of the same tree, if one is within the limit. On
# T20's placement, with a limit of 60 um, this moved that register and two
# other sinks, and the register's clock slew at TT with placement
# parasitics fell from 127.7 ps to under 71 ps.
# In the partition, leaves whose sinks spread 38 to 41 um reached 71 ps of
# clock slew at TT and 59.5 ps of port skew at SS, and the builder left one
# register on a branch net, 33 um from its buffer, at 285 ps (run E13).
# The partition's limit is 20 um, which 269 of its 294 leaves met there,
# and registers on branch nets move to the nearest leaf as well.
proc leaf_distance { buffer iterm } {
  lassign [[$buffer findITerm Y] getAvgXY] found bx by
  lassign [$iterm getAvgXY] found x y
  return [expr { (abs($x - $bx) + abs($y - $by)) / 1000.0 }]
}

proc reattach_outliers { limit } {
  global block
  set leaves {}
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> root] } {
      dict lappend leaves $root $inst
    } elseif { [regexp {^clkbuf_[0-9]+(?:_[0-9]+__f)?_(.+)$} $name -> root] } {
      dict lappend branches $root $inst
    }
  }
  set moved 0
  dict for {root buffers} $leaves {
    set drivers $buffers
    if { [dict exists $branches $root] } {
      lappend drivers {*}[dict get $branches $root]
    }
    foreach buffer $drivers {
      set leaf [expr { [lsearch -exact $buffers $buffer] >= 0 }]
      set net [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]
             || [string match ICG* [$master getName]] || [string match clkload* [[$iterm getInst] getName]] } {
          continue
        }
        set distance [leaf_distance $buffer $iterm]
        if { $leaf && $distance <= $limit } {
          continue
        }
        set best ""
        set best_distance [expr { $leaf ? $distance : 1e9 }]
        foreach other $buffers {
          set d [leaf_distance $other $iterm]
          if { $d < $best_distance } {
            set best $other
            set best_distance $d
          }
        }
        set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if { $best eq "" || $best_distance > $limit } {
          puts [format "outlier %s: %.1f um from %s, no leaf within %.0f um" $sink $distance [$buffer getName] $limit]
          continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
        puts [format "outlier %s: %.1f um from %s, moved to %s at %.1f um" \
          $sink $distance [$buffer getName] [$best getName] $best_distance]
      }
    }
  }
  puts "outlying sinks moved: $moved"
}
set sink_limit [expr { $level eq "albireo_d2d" ? 40.0 : 20.0 }]
reattach_outliers $sink_limit

# Far sinks
# Sinks can also hang on a net that the tree builder's wire repair drives
# from far away: in run T21 the link_epoch registers of the end ports hung
# on a BUFx16f 140 um west of them and reached 150 ps of clock slew at TT.
# Sinks further than the limit from their clock net's driver get a leaf
# buffer of their own, one for each group within the limit of each other.
proc buffer_far_sinks { limit } {
  global block
  set inserted 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]
           || [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { (abs($x - $dx) + abs($y - $dy)) / 1000.0 > $limit } {
        lappend far [list $x $y $iterm]
      }
    }
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    while { [llength $far] } {
      lassign [lindex $far 0] x0 y0
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y iterm
        if { (abs($x - $x0) + abs($y - $y0)) / 1000.0 <= $limit } {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        lassign $sink x y iterm
        lappend pins [dict get $sta_pins $iterm]
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set n [llength $group]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr { $sx / $n / 1000.0 }] [expr { $sy / $n / 1000.0 }]] -buffer_name clkfar_[incr inserted]
      puts [format "far sinks: %d on %s, %.0f um from its driver" $n [$net getName] \
        [expr { (abs($sx / $n - $dx) + abs($sy / $n - $dy)) / 1000.0 }]]
    }
  }
  puts "far sink buffers: $inserted"
}
buffer_far_sinks $sink_limit
set_propagated_clock [all_clocks]

# Latency padding
# The builder leaves the registers below the synthesized enable gates
# 10 to 30 ps early at FF. Delay buffers ahead of each gate bring the mean
# latency of its registers to the mean of the root gates' registers, at FF
# where hold is checked.
proc clock_gate_above { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc pad_clock_gates { level target } {
  global block
  estimate_parasitics -placement
  report_worst_slack -max
  set sum {}
  set count {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
    set gate [clock_gate_above [$inst findITerm [sta::get_name [$pin port]]]]
    if { $path eq "NULL" || $gate eq "NULL" } {
      continue
    }
    dict incr count [$gate getName]
    dict set sum [$gate getName] [expr { ([dict exists $sum [$gate getName]] ? [dict get $sum [$gate getName]] : 0.0) + [$path arrival] * 1e12 }]
  }
  if { $target eq "" } {
    set total 0.0
    set sinks 0
    dict for {name time} $sum {
      if { [clock_gate_above [[$block findInst $name] findITerm CLK]] eq "NULL" } {
        set total [expr { $total + $time }]
        incr sinks [dict get $count $name]
      }
    }
    set target [expr { $total / $sinks }]
  }
  # one BUFx4 driving a gate adds about 14 ps at FF
  set delay 14.0
  dict for {name time} $sum {
    set gate [$block findInst $name]
    set clock [$gate findITerm CLK]
    set root [expr { [clock_gate_above $clock] eq "NULL" }]
    if { ($level eq "root") != $root } {
      continue
    }
    set mean [expr { $time / [dict get $count $name] }]
    set buffers [expr { int(floor(($target - $mean) / $delay + 0.5)) }]
    for {set i 0} {$i < $buffers} {incr i} {
      lassign [$clock getAvgXY] found x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$clock getNet] getName]] \
        -load_pins [get_pins $name/CLK] -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name clkpad_${level}_[incr ::padded]
    }
    puts [format "%-36s %4d sinks  %6.1f ps  %d buffers" $name [dict get $count $name] $mean $buffers]
  }
  return $target
}

# Register and gate pins are found from the timing graph's objects: the
# database's names of bus registers escape their brackets, which get_pins
# patterns do not match.
proc instance_pin { inst port } {
  foreach pin [get_pins -of_objects $inst] {
    if { [sta::get_name [$pin port]] eq $port } {
      return $pin
    }
  }
  error "[get_full_name $inst] has no pin $port"
}

# Gate padding in the partition, trunk and link register balancing at the top
set padded 0
if { $level eq "d2d_port" } {
  set target [pad_clock_gates root ""]
  pad_clock_gates fine $target
  pad_clock_gates fine $target
} else {
  balance_top_trees
}

# Constraints with the built tree
# Port budgets now count from the mean clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]

# Useful skew at the fabric inputs
# The port budgets count from the register nearest the mean clock arrival.
# The registers of u_tx_ingress that capture fab_tx_vc sit on leaves of the
# clk_ctrl_regs tree well before it: in run E3 at SS, flit_seq[7] at 341 ps
# against the reference register's 426 ps, where 308 ps of logic, SLVT
# already, missed by up to 37 ps. Those registers launch with over 500 ps to
# spare, and their hold from the ports is 58 ps or more at FF. Each register
# or clock gate that captures a fabric input with less than 20 ps of setup
# slack here gets BUFx4 stages ahead of its clock pin, one for each 27 ps
# missed at SS, at most three, only as many as its own launch paths (or
# those of a gate's registers) can give up with 100 ps to spare, and only
# as many as the hold slack at that input pin allows with 40 ps to spare
# (14 ps a stage at FF). Registers that also capture a short path from the
# ports otherwise miss hold after global routing, where hold repair cannot
# mend them without breaking setup: with no hold bound, flit_shared missed
# by 22 ps; with a 15 ps margin, discarding (31 ps of hold here) by 9 ps.
# A gate of more than 32 registers is left as it is, since it moves the
# mean that the budgets count from. On run E4's placement this took global
# routing from -26.0 to +2.9 ps of setup, hold -1.6 ps (run G7).

proc registers_below { gate } {
  set found {}
  set outputs [list [instance_pin $gate GCLK]]
  while { [llength $outputs] } {
    set output [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if { [string match clkload* [get_full_name $inst]] } {
        continue
      }
      if { [string match ICG* $cell] } {
        lappend outputs [instance_pin $inst GCLK]
      } elseif { [string match BUF* $cell] } {
        lappend outputs [instance_pin $inst Y]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

proc launch_slack { clock_pins } {
  set worst 1e9
  foreach pin $clock_pins {
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

proc hold_slack { pin } {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc delay_fabric_captures { } {
  estimate_parasitics -placement
  set delay 27.0
  set fast_delay 14.0
  set hold_margin 40.0
  set target 20.0
  set ends {}
  foreach path [find_timing_paths -from [get_ports {fab_tx_data[*] fab_tx_valid fab_tx_vc[*] fab_tx_last fab_rx_ready[*]}] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    lappend ends [list [$pin instance] [get_property $path slack] $pin]
  }
  set groups {}
  set seen {}
  foreach end $ends {
    lassign $end inst slack data
    set name [get_full_name $inst]
    # the worst path comes first; a gate's enable and test pins are one sink
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set clock [instance_pin $inst CLK]
    set launchers [expr { [string match ICG* [get_property $inst ref_name]] ? [registers_below $inst] : [list $clock] }]
    if { [llength $launchers] > 32 } {
      puts [format "skew %-50s slack %6.1f ps  left: a gate of %d registers" $name $slack [llength $launchers]]
      continue
    }
    set spare [launch_slack $launchers]
    set hold [hold_slack $data]
    set buffers [expr { min(3, int(ceil(($target - $slack) / $delay)), int(floor(($spare - 100.0) / $delay)),
                            int(floor(($hold - $hold_margin) / $fast_delay))) }]
    puts [format "skew %-50s slack %6.1f ps  launch slack %6.1f ps  hold %6.1f ps  %d buffers" $name $slack $spare $hold $buffers]
    if { $buffers > 0 } {
      dict lappend groups [list [get_full_name [get_nets -of_objects $clock]] $buffers] $clock
    }
  }
  set count 0
  dict for {key pins} $groups {
    set buffers [lindex $key 1]
    lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
    for { set i 0 } { $i < $buffers } { incr i } {
      # one load pin names its net itself
      set net [expr { [llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : "" }]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L {*}$net -load_pins $pins \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name clkskew_[incr count]
    }
  }
  puts "useful skew: [dict size $groups] groups, $count buffers"
}
if { $level eq "d2d_port" } {
  delay_fabric_captures
}

# Legal placement, then setup and hold repair
set_placement_padding -global -left 0 -right 0
legalize $level
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
# The top leaves out the resizer's own hold repair and takes the delay
# cells at each endpoint, sized from its slack against its setup slack. In
# run T28 the resizer put an HB4xp67 behind the ahb_haddr input buffers and
# another at the D pins of u_ahb_regs.read_select here (112 and 86 ps at
# SS): those paths missed setup by 30.7 ps at sign-off, while their hold at
# FF came within 1.2 ps of its limit.
repair_hold placement 0.0 [expr { $level ne "albireo_d2d" }]
legalize $level
check_placement -verbose

# New cells join the supply nets
global_connect

report_clock_skew
write_db build/$level/11_cts.odb
