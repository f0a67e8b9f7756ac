# ===========================================================================
# cts.tcl  Clock trees, latency padding and timing repair
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

# Partition clock trunk
# The partitions' clock pins stand 60, 180 and 300 um either side of the
# clock port. Balanced by the tree builder with the top's own registers, they
# arrived 131 to 278 ps apart at FF (run T14), and the fabric inputs of the
# end and centre ports missed hold and setup by that spread. Each pin is
# driven instead through the same number of BUFx12f: a trunk stage every
# 60 um, a leaf at each pin and delay stages ahead of the nearer leaves.
# With 120 um between stages, the wire alone spread the pins by 108 ps at
# SS and 93 ps at FF, which cells, slowing 1.9 times from FF to SS, can't
# make up at both corners. The top's registers hang on a tap of their own,
# which the builder treats as their root.
proc partition_trunk { } {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set buffer BUFx12f_ASAP7_75t_L
  set port [[$block findBTerm clk_link] getBBox]
  set root_x [expr { ([$port xMin] + [$port xMax]) / 2.0 / $dbu }]
  set sides {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lassign [[$inst findITerm clk_link] getAvgXY] found x y
      set x [expr { $x / double($dbu) }]
      set y [expr { [[$inst getBBox] yMax] / double($dbu) + 3.0 }]
      dict lappend sides [expr { $x < $root_x ? "west" : "east" }] [list [expr { abs($x - $root_x) }] [$inst getName] $x $y]
    }
  }
  set step 1e9
  dict for {side pins} $sides {
    foreach pin $pins {
      set step [expr { min($step, [lindex $pin 0]) }]
    }
  }
  set depth 0
  dict for {side pins} $sides {
    foreach pin $pins {
      set depth [expr { max($depth, round([lindex $pin 0] / $step)) }]
    }
  }

  dict for {side pins} $sides {
    set sign [expr { $side eq "west" ? -1 : 1 }]
    set net [get_nets clk_link]
    for { set stage 1 } { $stage <= $depth } { incr stage } {
      set loads {}
      set here {}
      foreach pin $pins {
        set node [expr { round([lindex $pin 0] / $step) }]
        if { $node >= $stage } {
          lappend loads [get_pins [lindex $pin 1]/clk_link]
        }
        if { $node == $stage } {
          lappend here $pin
        }
      }
      if { [llength $loads] == 0 } {
        break
      }
      set y [lindex $pins 0 3]
      insert_buffer -buffer_cell $buffer -net $net -load_pins $loads \
        -location [list [expr { $root_x + $sign * $stage * $step }] $y] -buffer_name clktrunk_${side}_$stage
      set net [get_nets -of_objects [lindex $loads 0]]
      foreach pin $here {
        lassign $pin distance name x y
        set leaf [insert_buffer -buffer_cell $buffer -net $net -load_pins [get_pins $name/clk_link] \
          -location [list $x $y] -buffer_name clkleaf_$name]
        set ::trunk_leaf($name) [get_full_name $leaf]
        for { set pad $stage } { $pad < $depth } { incr pad } {
          set input [get_pins [get_full_name $leaf]/A]
          insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $input] -load_pins $input \
            -location [list $x $y] -buffer_name clkstage_$name
        }
        puts [format "%s: %.0f um from the clock port, %d trunk and %d delay stages" $name $distance $stage [expr { $depth - $stage }]]
      }
    }
  }

  # Tap for the top's own registers
  set loads {}
  foreach pin [get_pins -of_objects [get_nets clk_link] -filter "direction == input"] {
    if { ![string match clktrunk_* [get_full_name $pin]] } {
      lappend loads $pin
    }
  }
  set tap [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clk_link] -load_pins $loads \
    -location [list $root_x [expr { [$port yMin] / double($dbu) - 3.0 }]] -buffer_name clktap_top]
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]]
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

# The top's own link registers wait for the partitions' clock pins plus
# the partition's mean latency inside, so that all link registers share
# one mean arrival and the port budgets hold at both levels. A BUFx4 chain
# slows about 1.9 times from FF to SS, while the partitions' pins and trees
# slow 1.3 to 1.7 times: padded to FF alone, the link registers came 200 ps
# late at SS and fabric inputs missed setup by 143 ps. Each leaf gets the
# mix of two buffer cells that meets both corners (pad_mix below).
proc corner_arrival { pin corner } {
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if { [lindex $key 0] eq "clk_link" && [lindex $key 1] eq $corner } {
        lappend times [expr { $time * 1e12 }]
      }
    }
  }
  if { [llength $times] == 0 } {
    error "no clk_link arrival at [get_full_name $pin] at $corner"
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

# What the stage counts leave of the pins' spread is taken up by BUFx4
# ahead of the earlier leaves, the mean of the counts that each corner asks
# for, as below.
proc balance_partition_pins { } {
  global corners
  estimate_parasitics -placement
  report_worst_slack -max
  set pins [get_pins u_port*/clk_link]
  foreach corner $corners {
    set latest($corner) 0.0
    foreach pin $pins {
      set arrival($corner,[get_full_name $pin]) [corner_arrival $pin $corner]
      set latest($corner) [expr { max($latest($corner), $arrival($corner,[get_full_name $pin])) }]
    }
  }
  set delay(fast) 14.0
  set delay(slow) 27.0
  foreach pin $pins {
    set name [get_full_name $pin]
    set inst [lindex [split $name /] 0]
    set counts {}
    set times {}
    foreach corner $corners {
      lappend counts [expr { ($latest($corner) - $arrival($corner,$name)) / $delay($corner) }]
      lappend times [format "%.1f" $arrival($corner,$name)]
    }
    set buffers [expr { int(floor([tcl::mathop::+ {*}$counts] / [llength $counts] + 0.5)) }]
    for {set i 0} {$i < $buffers} {incr i} {
      set leaf $::trunk_leaf($inst)
      lassign [[[ord::get_db_block] findInst $leaf] getLocation] x y
      set input [get_pins $leaf/A]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $input] \
        -load_pins $input -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name clkstage_$inst
    }
    puts [format "%-18s %s ps  %d buffers" $name $times $buffers]
  }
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

# The clock buffer that drives a net and nothing else, or none
proc leaf_driver { net } {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$pin instance]
    if { [string match BUF* [get_property $inst ref_name]] } {
      return $inst
    }
  }
  return ""
}

proc pad_link_registers { { mode leaf } } {
  global block port_latency corners level
  source build/d2d_port/final_latency.tcl
  # The padding cells of a leaf are inserted at one spot, and legalizing
  # spreads them over the rows nearby. Measured before that, run T26's
  # padding met its target within 5 ps at both corners, and the stage's
  # database read 29 ps over it at SS and 24 ps at FF.
  legalize $level
  estimate_parasitics -placement
  report_worst_slack -max
  set pins [get_pins u_port*/clk_link]
  foreach corner $corners {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [corner_arrival $pin $corner] }]
    }
    set target($corner) [expr { $sum / [llength $pins] + $port_latency($corner) }]
    puts [format "%s: partition clock pins %.1f ps, registers inside %.1f ps, target %.1f ps, link registers %.1f ps" \
      $corner [expr { $sum / [llength $pins] }] $port_latency($corner) $target($corner) [mean_clock_arrival clk_link $corner]]
  }
  if { $mode eq "report" } {
    return
  }

  set arrival {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin times} [dict get $latencies clk_link] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [sta::get_name [$pin port]]] getNet]
    dict lappend arrival [$net getName] [list [get_full_name $pin] $times]
  }

  set swaps {}
  set removals {}
  set least {}
  dict for {net sinks} $arrival {
    set loads {}
    foreach sink $sinks {
      lappend loads [lindex $sink 0]
    }
    set need {}
    set means {}
    foreach corner {slow fast} {
      set total 0.0
      foreach sink $sinks {
        set total [expr { $total + [dict get [lindex $sink 1] $corner] * 1e12 }]
      }
      set mean [expr { $total / [llength $sinks] }]
      lappend means [format "%.1f" $mean]
      lappend need [expr { $target($corner) - $mean }]
      dict set least $corner [expr { [dict exists $least $corner] ? min([dict get $least $corner], $target($corner) - $mean) :
                                      $target($corner) - $mean }]
    }
    if { $mode eq "common" } {
      continue
    }

    # The delay goes ahead of the leaf buffer, which keeps its registers'
    # slew. Driving a leaf's registers itself, the last BUFx4 of a chain
    # reached 150 ps of clock slew at TT on eight registers 115 um apart
    # (run T21).
    set sink_net [get_nets -of_objects [get_pins [lindex $loads 0]]]
    set leaf [leaf_driver $sink_net]
    set fanout [llength [get_pins -of_objects $sink_net -filter "direction == input"]]
    if { $leaf ne "" && $fanout == [llength $loads] } {
      set loads [list [get_full_name [instance_pin $leaf A]]]
    }
    lassign [pad_mix $need [padding_chain [lindex $loads 0]]] added swapped removed
    # A buffer inserted after a cell change stops on the estimate (EST-0104),
    # so the changes and removals wait for the end of the pass.
    lappend swaps {*}$swapped
    lappend removals {*}$removed
    foreach buffer $added {
      set first [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
      lassign [$first getAvgXY] found x y
      insert_buffer -buffer_cell ${buffer}_ASAP7_75t_L -net [get_nets -of_objects [get_pins [lindex $loads 0]]] \
        -load_pins [get_pins $loads] -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name clkpad_link_[incr ::padded]
    }
    puts [format "%-36s %4d sinks  %s ps  needs %s ps  adds %d BUFx4 %d BUFx12f, %d BUFx4 to BUFx12f, %d BUFx12f out" \
      $net [llength $sinks] $means [lmap n $need { format %.1f $n }] [llength [lsearch -all $added BUFx4]] \
      [llength [lsearch -all $added BUFx12f]] [llength $swapped] [llength $removed]]
  }
  foreach cell $swaps {
    replace_cell $cell BUFx12f_ASAP7_75t_L
  }
  foreach cell $removals {
    remove_padding $cell
  }

  # Common padding
  # Every link register waits about 300 to 390 ps at SS, and a chain of
  # that length on each of the 24 leaves put 550 cells into the north strip
  # beside the link registers, whose first global route then overflowed by
  # 327 there (run T27). What all leaves need goes into one chain ahead of
  # the tap, short of the least need by 12 ps at SS and 8 ps at FF, since a
  # leaf can add but not take from it; the leaves' own passes add the rest.
  if { $mode eq "common" } {
    set tap [lindex [get_cells clktap_top*] 0]
    set input [instance_pin $tap A]
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    lassign [pad_mix [list [expr { [dict get $least slow] - 12.0 }] [expr { [dict get $least fast] - 8.0 }]] {}] added
    foreach buffer $added {
      insert_buffer -buffer_cell ${buffer}_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name clkpad_common_[incr ::padded]
    }
    puts [format "common padding: least need %.1f %.1f ps, %d BUFx4 %d BUFx12f ahead of %s" [dict get $least slow] \
      [dict get $least fast] [llength [lsearch -all $added BUFx4]] [llength [lsearch -all $added BUFx12f]] [get_full_name $tap]]
  }
}

# The padding cells (clkpad_link_*) that drive a pin in turn, nearest first
proc padding_chain { pin_name } {
  set chain {}
  set pin [get_pins $pin_name]
  while { 1 } {
    set driver ""
    foreach p [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver [$p instance]
    }
    if { $driver eq "" || ![string match clkpad_link_* [get_full_name $driver]] } {
      return $chain
    }
    lappend chain [list [get_full_name $driver] [get_property $driver ref_name]]
    set pin [instance_pin $driver A]
  }
}

# A chain of one cell slows by its own factor from FF to SS: after
# legalizing, a BUFx4 driving a BUFx4 takes about 14 ps at FF and 27 ps at
# SS (1.9 times), a BUFx12f driving a BUFx12f about 9.9 and 16.0 ps (1.6
# times), while the partitions' pins and trees, with their wires, take 1.6
# to 1.7 times. Padded with BUFx4 alone, to the mean of the counts that each
# corner asked for, T25's link registers came 16 ps over the target at SS
# and 8 ps under it at FF after the tree. Each leaf therefore takes the mix
# of BUFx4 and BUFx12f that comes nearest to both corners' needs, and a
# later pass may also turn BUFx4 of its chain into BUFx12f or take BUFx12f
# out. An error at SS counts twice: it is the setup of the fabric inputs at
# the partitions' pins, which the top's share of the budget leaves little
# room for (Albireo-D2D Specification, section 6), while the partitions'
# input hold margin covers an error at FF. Returns the cells to add, the
# chain's cells to change and the chain's cells to remove.
proc pad_mix { need chain } {
  set d4s 27.0
  set d4f 14.0
  set d12s 16.0
  set d12f 9.9
  lassign $need ns nf
  set fours {}
  set twelves {}
  foreach cell $chain {
    if { [string match BUFx4_* [lindex $cell 1]] } {
      lappend fours [lindex $cell 0]
    } elseif { [string match BUFx12f_* [lindex $cell 1]] } {
      lappend twelves [lindex $cell 0]
    }
  }
  set best {}
  set best_cost 1e12
  for { set r 0 } { $r <= min(3, [llength $twelves]) } { incr r } {
    for { set s 0 } { $s <= [llength $fours] } { incr s } {
      for { set a4 0 } { $a4 <= 30 } { incr a4 } {
        for { set a12 0 } { $a12 <= 40 } { incr a12 } {
          if { $r > 0 && $a12 > 0 } {
            continue
          }
          set es [expr { $a4 * $d4s + ($a12 - $r) * $d12s - $s * ($d4s - $d12s) - $ns }]
          set ef [expr { $a4 * $d4f + ($a12 - $r) * $d12f - $s * ($d4f - $d12f) - $nf }]
          # one cell more, changed or removed must buy at least 1 ps
          set cost [expr { 4.0 * $es * $es + $ef * $ef + $a4 + $a12 + $s + $r }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $a4 $a12 $s $r]
          }
        }
      }
    }
  }
  lassign $best a4 a12 s r
  set added [concat [lrepeat $a12 BUFx12f] [lrepeat $a4 BUFx4]]
  return [list $added [lrange $fours 0 [expr { $s - 1 }]] [lrange $twelves 0 [expr { $r - 1 }]]]
}

# Takes a padding buffer out of its chain: its loads move to its input net.
proc remove_padding { name } {
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set padded 0
if { $level eq "d2d_port" } {
  set target [pad_clock_gates root ""]
  pad_clock_gates fine $target
  pad_clock_gates fine $target
} else {
  balance_partition_pins
  balance_partition_pins
  # Each pass logs both corners; the last call shows what the padding left
  pad_link_registers common
  pad_link_registers
  pad_link_registers
  pad_link_registers
  pad_link_registers report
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
