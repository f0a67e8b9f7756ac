# ===========================================================================
# repair.tcl  Hold repair and routing steps shared by stages
# ===========================================================================

# Hold is repaired to the constraints' own uncertainty, without taking setup
# slack. Any added margin (5 ps at the tree, 10 ps at global routing) ran
# out of buffers or doubled them, and a delay cell on a reset or enable
# trunk (113 ps at SS) broke setup on its early registers. The kit's delay
# cells are freed for hold alone, since one replaces four or five buffers on
# an input bit and the buffers crowded the fabric pins.
#
# repair_timing -hold stops at an endpoint that it cannot mend and leaves
# others that it could: in run E6's tree stage it left offer_vc[1] 10.4 ps
# short with 162 ps of setup to spare, behind ready_seen[1], which has less
# setup than hold to give. Each endpoint still short then gets a delay cell
# in front of its pin, sized from its slack, where its setup slack allows
# twice the delay (the cells slow about twice from FF to SS). The stage's
# estimate (placement or global_routing) is made again after each pass; on
# an extraction ("") the new short nets stay unannotated. Where the endpoint
# has too little setup, the cell goes on the first input pin back along the
# short path that has enough: ready_seen[1] takes rst_n's slow path at SS and
# fab_rx_ready's fast one at FF through one AND gate (run E6), whose input
# from fab_rx_ready has over 200 ps of setup to spare.
#
# Scan inputs (SI) can be given a margin of their own. A scan hop is a
# flop's output wired straight to the next flop's SI, and a few ps of
# rerouting decide it: in run E13 global routing's last incremental route
# took about 5 ps from such hops, and 27 of them missed by up to 4.7 ps at
# FF once extracted. Their setup slack is most of the cycle, so a delay
# cell costs nothing there.
#
# Other endpoints can be given a margin too (margin). After run E16's third
# ECO, which repaired to the limit, the reroute left 4 chunk register
# inputs 1.3 ps short at FF.
#
# On a routed database the resizer's own hold repair is left out (resizer
# 0). Its new nets have no parasitics in the extraction, so it saw too
# little of what its cells cost: in run E16's ECO it put an HB4xp67 on
# fab_tx_vc[1] that drove 11 fF of wire to u_tx_ingress/offer_hit[3], and
# after the reroute that path missed setup by 145 ps at SS. The pass below
# puts each cell at its endpoint's pin, so that it drives no long wire.
# The resizer must not put its delay cell at a control input, where it
# drives the wire to the flops. In run T32 it put an HB4xp67 (hold6558) on
# u_port0's pwr_state[1] ahead of that wire, and behind the top's slower
# input slew flat timing read the cell at 507 ps at SS, 142.4 ps over the
# link cycle, where the partition's own timing with its driving cell passed
# it. The port's net and its input buffer's net are left alone, so that the
# delay goes next to the flop.
proc control_input_nets { } {
  global block
  set nets {}
  foreach port [get_ports -quiet {rst_n pwr_state[*] pwr_epoch[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    lappend nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] || ![$iterm isInputSignal] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [get_nets [[$output getNet] getName]]
        }
      }
    }
  }
  return $nets
}

proc repair_hold { { parasitics placement } { scan_margin 0.0 } { resizer 1 } { margin 0.0 } { macro_margin "" } } {
  if { $macro_margin eq "" } {
    set macro_margin $margin
  }
  set delay_cells [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  if { $resizer } {
    set held [control_input_nets]
    if { [llength $held] } {
      set_dont_touch $held
    }
    repair_timing -hold
    if { [llength $held] } {
      unset_dont_touch $held
    }
  }

  # one HB cell of each size adds about this much at FF
  set sizes {HB1xp67_ASAP7_75t_L 15.0 HB2xp67_ASAP7_75t_L 28.0 HB4xp67_ASAP7_75t_L 50.0}
  set inserted 0
  set left {}
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max [expr { max($scan_margin, $margin, $macro_margin) }]] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set wanted [expr { [get_property $pin lib_pin_name] eq "SI" ? $scan_margin : $margin }]
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin ne "NULL" && [string match fake* [[[$db_pin getInst] getMaster] getName]] } {
        set wanted $macro_margin
      }
      if { $slack < $wanted && ![dict exists $left [get_full_name $pin]] } {
        lappend ends [list $pin $slack $wanted]
      }
    }
    if { [llength $ends] == 0 } {
      break
    }
    foreach end $ends {
      lassign $end pin slack wanted
      set cell HB4xp67_ASAP7_75t_L
      set added 50.0
      foreach {name delay} $sizes {
        if { $delay >= 3.0 + $wanted - $slack } {
          set cell $name
          set added $delay
          break
        }
      }
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      set load $pin
      # An output port takes its delay cell on the path inside, at the
      # first cell input back from the port: the closing run of commit
      # 4831345 stopped here at the top ('invalid command name NULL') on a
      # port, which has no instance pin to insert at.
      set port [expr { [sta::sta_to_db_pin $pin] eq "NULL" }]
      if { $port || $setup < 2 * $added } {
        set load ""
        set points [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] points]
        foreach point [lrange [lreverse $points] 1 end-1] {
          set through [get_property $point pin]
          if { [get_property $through direction] ne "input" || [sta::sta_to_db_pin $through] eq "NULL" } {
            continue
          }
          set setup [get_property [lindex [find_timing_paths -path_delay max -through $through] 0] slack]
          if { $setup >= 2 * $added } {
            set load $through
            break
          }
        }
      }
      if { $load eq "" } {
        dict set left [get_full_name $pin] 1
        puts [format "hold %s%s: %.1f ps, setup %.1f ps, left" [expr { $port ? "port " : "" }] \
          [get_full_name $pin] $slack $setup]
        continue
      }
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name holdcell_[incr inserted]
    }
    if { $parasitics ne "" } {
      estimate_parasitics -$parasitics
    }
    puts "hold pass $pass: [llength $ends] endpoints short, $inserted delay cells in all"
  }
  set_dont_use $delay_cells
}

# Detailed routing on the layers set by the stage, then fill. The routed
# database is kept before fill, so that a fill error costs no routing.
# Fill needs cells of each Vt, since rows take the implant of their cells.
#
# At the top the detailed router gets over each partition the layers that
# the global router has there (routing_setup), by obstructions laid while it
# runs: no M7 over the partition, and no M6 in its top 8 um. The global
# router's capacities only steer the guides, and the detailed router may
# leave a guide for a jog.
# - M7: the grid's M7 pairs over a partition leave 0.166 um between them,
#   less than a wire and its spacing to a 0.544 um strap, so an M7 jog there
#   cannot clear the strap beside it. No signal needs M7 there (the
#   partitions' pins are on M3 to M5 at their edges).
# - M6 in the top 8 um: a net of the crowded north strip that leaves it for
#   an M6 track over the partition has no layer to come back on but the
#   partition's M5, which its abstract obstructs, or M7. The band stops
#   above the pins' 0.5 um depth, so that the pins on the north edge keep
#   their via access.
# The router counts no marker between the obstructions and the straps they
# overlap, both fixed; the obstructions are no part of the layout, so they
# are removed once the router is done. A marker report is written every
# 8 iterations beside the final one.
proc route_and_fill { report routed { iterations 64 } } {
  global level block
  set obstructions {}
  if { $level eq "albireo_d2d" } {
    set tech [$block getTech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr { round([north_band] * $dbu) }]
    set pin_depth [expr { round(0.5 * $dbu) }]
    set partitions 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "d2d_port" } {
        set box [$inst getBBox]
        lappend obstructions [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend obstructions [odb::dbObstruction_create $block $m6 [$box xMin] [expr { [$box yMax] - $band }] \
          [$box xMax] [expr { [$box yMax] - $pin_depth }]]
        incr partitions
      }
    }
    if { $partitions != 6 } {
      error "routing obstructions: $partitions partitions found, not 6"
    }
  }
  detailed_route \
    -output_drc $report \
    -drc_report_iter_step 8 \
    -droute_end_iter $iterations \
    -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "obstructions over the partitions during detailed routing: [llength $obstructions] (M7 and M6), removed"
  write_db $routed
  set fill {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill
  global_connect
  check_placement
}

# Legal placement. At the top, the port buffers crowd the strips, and
# buffers there need up to 40 um of travel to find room. In the partition,
# global placement leaves a few buffers over the retry macros, which are
# 33 um wide, and with the gap between them closed the nearest room can be
# 33 um away (DPL-0036 at the default 27 um). The bounds are in microns,
# so neither level is bounded in practice.
proc legalize { level } {
  if { $level eq "albireo_d2d" } {
    detailed_placement -max_displacement {2000 200}
  } else {
    detailed_placement -max_displacement {1000 200}
  }
}

# Flops, latches and clock gates stay LVT (Albireo-D2D Specification,
# section 10). Repair may otherwise pick another Vt when it sizes them: the
# placement repairs left 2 partition and 77 top flops in RVT. Those of other
# Vts are dont_use from detailed placement on, ahead of its repairs, and any
# already placed are swapped to their LVT twin, which has the same
# footprint.
proc lvt_sequentials { } {
  global block
  set patterns {DFF* SDF* ICG* DLL* DHL* ASYNC_DFF*}
  foreach pattern $patterns {
    foreach vt {R SL} {
      set cells [get_lib_cells -quiet */${pattern}_ASAP7_75t_$vt]
      if { [llength $cells] } {
        set_dont_use $cells
      }
    }
  }
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if { [string match ${pattern}_ASAP7_75t_R $name] || [string match ${pattern}_ASAP7_75t_SL $name] } {
        set twin [$db findMaster [regsub {_(R|SL)$} $name _L]]
        if { $twin eq "NULL" } {
          error "no LVT twin of $name"
        }
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts "sequential cells swapped to LVT: $swapped"
}
lvt_sequentials

# Clock cells to LVT
# The plan keeps every clock tree cell LVT, but the tree stage leaves some
# in SLVT (the root and padding buffers among them) and the tree builder
# takes its dummy loads (clkload*) in any threshold voltage. A cell and its
# LVT twin share one footprint and pin layout, so the swap needs no new
# routing. The swap slows the tree, so the ECO makes it before it times
# the routed database, and its hold repair sees the clocks that sign-off
# sees; the final stage makes it again for cells that the ECO added. It
# needs the clocks of the SDC.
proc lvt_clock_cells { } {
  set swapped 0
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "output" || ![sta::is_clock $pin] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if { [$master isBlock] || ![regsub {_(R|SL)$} [$master getName] {_L} twin] } {
      continue
    }
    set lvt [[ord::get_db] findMaster $twin]
    if { $lvt eq "NULL" } {
      error "no LVT twin $twin for clock cell [$inst getName]"
    }
    $inst swapMaster $lvt
    incr swapped
  }
  puts "clock cells swapped to LVT: $swapped"
}

# Depth of the band under each partition's north edge in which the top
# routes no M6, in um
proc north_band { } {
  return 8.0
}

# Routing layers and the global router's adjustments, for global routing
# and for the ECO's incremental route alike
proc routing_setup { } {
  global level block
  # The partition keeps M6 and above free for the top's mesh bus and grid.
  set top_layer [dict get {d2d_port M5 albireo_d2d M7} $level]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  # The top's mesh bus crosses the partitions on M6 alone, where a quarter
  # of M6 held back left three tracks in a 0.57 um cell for four wires: run
  # T21's first route ended with 2,351 overflows, 396 on M6 and 1,909 on M2.
  # Its straight wires need no reserve on M6, and without it the same
  # placement ended with 189, none on M6 (run T22).
  if { $level eq "albireo_d2d" } {
    set_global_routing_layer_adjustment M6 0.0
    # Over each partition the grid's M7 pairs leave 0.166 um between them,
    # less than a wire and its wide-metal spacing, but the global router
    # counted a track there: run T25's detailed route kept 74 violations on
    # M7 between signal wires and those pairs, all over the partitions. No
    # signal needs M7 there, so the router gets none.
    # The top 8 um of each partition get no M6 in the global router either.
    # Nets of the crowded north strip took M6 there and came down to it
    # through the partition's blocked M5: run T36's global route left 19 M5
    # overflows in such gcells, and net5369, 5.5 um deep into u_port2, ended
    # the reroute with a short to an M7 strap. With this band its global
    # route left none on M5 (M6 none, M4 7, M2 190, against 2, 2 and 189).
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "d2d_port" } {
        set box [$inst getBBox]
        lassign [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
          [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] x0 y0 x1 y1
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M7 -adjustment 1.0
        set_global_routing_region_adjustment [list $x0 [expr { $y1 - [north_band] }] $x1 $y1] -layer M6 -adjustment 1.0
      }
    }
  }
}
