# ===========================================================================
# clock_tree.tcl  albireo_d2d clock trunk and latency balancing
# ===========================================================================
# Sourced by the tree stage (flow/scripts/cts.tcl) at the top level only:
# the trunk to the partitions' clock pins ahead of the tree builder, and the
# balancing of the top's trees against the partitions once it has built
# them.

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

# Late leaves
# The tree builder's H-tree ends in the channels next to the centre ports,
# and reaches the ends of the north strip, where each port's status and
# power synchronizers sit, only through its wire repair: one long net from
# a tip in the channel up to the strip and along it. On the routed top of
# run T37 the leaves of u_status_sync port 0, at the strip's west end, hung
# 115 um west of such a buffer, itself 145 um from its tip, and came 122 ps
# after the tree's median leaf at SS, so that two port registers of clk_fab
# missed the port skew limit of 62.5 ps. Every leaf buffer that comes more
# than the given margin after its tree's mean leaf at SS is driven instead
# through a chain of BUFx12f from the node of the same tree whose arrival,
# with one stage at the node, which keeps the chain's wire off the node's
# own branches, and one for each 60 um of the way (up or down its channel,
# then along the strip), comes nearest that mean, each stage counting as
# 4 ps more. Leaves on one net within 50 um of each other share a chain. A
# buffer left without loads is removed. On T37's placement (the tree trial
# T38a), the clk_fab leaves spread from 36 ps under to 77 ps over their
# mean on the stage's estimate; with a margin of 30 ps, five chains left
# them within 32 ps under and 34 ps over, and with 20 ps, seven chains
# within 28 ps under and 23 ps over. The routed top read T37's spread
# about 1.5 times as wide as the estimate, hence the margin of 20 ps.
proc arrival_at { pin clock } {
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if { [lindex $key 0] eq $clock && [lindex $key 1] eq "slow" } {
      lappend times [expr { $time * 1e12 }]
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

proc db_location { inst } {
  lassign [[$inst findITerm Y] getAvgXY] found x y
  return [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# Removes clock buffers whose output drives nothing, up the tree
proc remove_unloaded { inst } {
  global block
  while { $inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] } {
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [llength [$output getITerms]] > 1 } {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "late leaves: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    set inst NULL
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
  }
}

proc rehang_late_leaves { margin } {
  global block
  set stage 60.0
  # a BUFx12f stage with 60 um of M5 at SS, on the placement estimate
  set stage_delay 32.0
  set group_distance 50.0
  # a stage more must bring the arrival this much nearer the mean
  set stage_cost 4.0
  estimate_parasitics -placement
  report_worst_slack -max

  # The trees, by the root named in their buffers
  set leaves {}
  set nodes {}
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_(leaf_[0-9]+|[0-9]+(?:_[0-9]+)*(?:__f)?)_(.+)$} [$inst getName] -> kind root] } {
      if { [string match leaf_* $kind] } {
        dict lappend leaves $root $inst
      } else {
        dict lappend nodes $root [$inst getName]
      }
    }
  }
  set chains 0
  dict for {root buffers} $leaves {
    if { ![dict exists $nodes $root] } {
      continue
    }
    # The clock of the tree, from a register below its first leaf
    set clock ""
    foreach buffer $buffers {
      foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] {
        foreach found [get_property $pin clocks] {
          set clock [get_property $found name]
        }
        if { $clock ne "" } {
          break
        }
      }
      if { $clock ne "" } {
        break
      }
    }
    if { $clock eq "" } {
      continue
    }
    set total 0.0
    set sinks 0
    set arrivals {}
    foreach buffer $buffers {
      set time [arrival_at [get_pins [$buffer getName]/Y] $clock]
      if { $time eq "" } {
        continue
      }
      set count [expr { [llength [[[$buffer findITerm Y] getNet] getITerms]] - 1 }]
      set total [expr { $total + $time * $count }]
      incr sinks $count
      dict set arrivals [$buffer getName] $time
    }
    if { $sinks == 0 } {
      continue
    }
    set mean [expr { $total / $sinks }]

    # Late leaves, grouped by net and distance
    set late {}
    dict for {name time} $arrivals {
      if { $time > $mean + $margin } {
        set buffer [$block findInst $name]
        set input [$buffer findITerm A]
        set into [expr { $time - [arrival_at [get_pins $name/A] $clock] }]
        lappend late [list $buffer [[$input getNet] getName] {*}[db_location $buffer] $time $into]
      }
    }
    while { [llength $late] } {
      lassign [lindex $late 0] first net0 x0 y0
      set group {}
      set rest {}
      foreach leaf $late {
        lassign $leaf buffer net x y
        if { $net eq $net0 && abs($x - $x0) + abs($y - $y0) <= $group_distance } {
          lappend group $leaf
        } else {
          lappend rest $leaf
        }
      }
      set late $rest
      set cx 0.0
      set cy 0.0
      set into 0.0
      set was 0.0
      set pins {}
      foreach leaf $group {
        lassign $leaf buffer net x y time delay
        set cx [expr { $cx + $x / [llength $group] }]
        set cy [expr { $cy + $y / [llength $group] }]
        set into [expr { $into + $delay / [llength $group] }]
        set was [expr { max($was, $time) }]
        lappend pins [get_pins [$buffer getName]/A]
      }

      # The node whose arrival, with the stages to the group, comes nearest
      # the mean; the group's own driver is the last stage
      set best ""
      set best_cost 1e9
      foreach node_name [dict get $nodes $root] {
        # a node that an earlier chain left without loads is gone
        set node [$block findInst $node_name]
        if { $node eq "NULL" } {
          continue
        }
        set time [arrival_at [get_pins $node_name/Y] $clock]
        if { $time eq "" } {
          continue
        }
        lassign [db_location $node] nx ny
        set length [expr { abs($nx - $cx) + abs($ny - $cy) }]
        set stages [expr { 1 + max(1, int(ceil($length / $stage))) }]
        set error [expr { $time + $stages * $stage_delay + $into - $mean }]
        set cost [expr { abs($error) + $stage_cost * $stages }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best_error $error
          set best [list $node $nx $ny $stages]
        }
      }
      if { $best eq "" } {
        continue
      }
      lassign $best node nx ny stages
      set old_driver NULL
      foreach iterm [[$block findNet $net0] getITerms] {
        if { [$iterm isOutputSignal] } {
          set old_driver [$iterm getInst]
        }
      }
      set name clkspur_[incr chains]
      set driver [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list $cx $cy] -buffer_name $name]
      set head [$block findInst [get_full_name $driver]]
      set source [[$node findITerm Y] getNet]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $source
      [[$head findITerm Y] getNet] setSigType CLOCK
      # Stages from the group back towards the node: up or down the node's
      # channel first, then along the strip
      set vertical [expr { abs($cy - $ny) }]
      set length [expr { $vertical + abs($cx - $nx) }]
      for { set i [expr { $stages - 2 }] } { $i >= 0 } { incr i -1 } {
        set d [expr { $length * $i / ($stages - 1) }]
        if { $d <= $vertical } {
          set px $nx
          set py [expr { $ny + ($cy > $ny ? $d : -$d) }]
        } else {
          set px [expr { $nx + ($cx > $nx ? 1 : -1) * ($d - $vertical) }]
          set py $cy
        }
        set stage_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$source getName]] \
          -load_pins [get_pins [get_full_name $driver]/A] -location [list $px $py] -buffer_name ${name}_stage]
        set driver $stage_buffer
        [[[$block findInst [get_full_name $stage_buffer]] findITerm Y] getNet] setSigType CLOCK
      }
      puts [format "late leaves: %d on %s (%s) at %.0f %.0f, up to %.1f ps against the mean %.1f ps; %d stages from %s, expected %+.1f ps" \
        [llength $group] $net0 $clock $cx $cy $was $mean $stages [$node getName] $best_error]
      remove_unloaded $old_driver
    }
  }
  puts "late leaf chains: $chains"
}

# Balancing after the tree builder
proc balance_top_trees { } {
  rehang_late_leaves 20.0
  balance_partition_pins
  balance_partition_pins
  # Each pass logs both corners; the last call shows what the padding left
  pad_link_registers common
  pad_link_registers
  pad_link_registers
  pad_link_registers
  pad_link_registers report
}
