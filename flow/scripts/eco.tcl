# ===========================================================================
# eco.tcl  Timing ECO on the routed database
# ===========================================================================

source flow/scripts/load.tcl
source flow/scripts/repair.tcl

routing_setup

# A second round reads the first round's database, and passes it on
# unchanged when it finds nothing to repair.
set stage [expr { [file tail $::env(STAGE_INPUT)] eq "14_eco.odb" ? "15_eco" : "14_eco" }]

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
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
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
write_spef build/$level/${stage}_start.spef
foreach corner $corners {
  read_spef -corner $corner build/$level/${stage}_start.spef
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
lvt_clock_cells
foreach corner $corners {
  read_spef -corner $corner build/$level/${stage}_start.spef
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
# takes the stage as done. The detailed routing stage's own route stops
# after one iteration and is always routed again. Fanout does not decide:
# its limit is the flow's own (load.tcl), which sign-off doesn't check, and
# the clock trees' leaves of up to 22 sinks exceed it, which no repair here
# changes.
set draft [expr { [file tail $::env(STAGE_INPUT)] eq "13_detail_route.odb" }]
if { !$draft && $setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 } {
  puts "no setup, hold, slew or capacitance miss: routed database passed on unchanged"
  file copy -force $::env(STAGE_INPUT) build/$level/$stage.odb
  file mtime build/$level/$stage.odb [clock seconds]
  exit
}

# Useful skew for the capture registers that sizing leaves short
# After run E16's third ECO, sizing had brought the receive buffer macro's
# read data into u_port_mbist/bist_pass to +12 ps on the ECO's estimate,
# and the reroute left it at -8.8 ps at SS; bist_pass has 250 ps of setup to
# give on its own launches. A register still under the setup margin gets
# clock buffers in front of its clock pin, 15 ps each at SS, as many as it
# needs (two at most), as long as its launches keep the margin and its
# clock stays within 30 ps of the mean arrival over the registers on port
# paths of its clock, which sign-off holds to 5% of the period (47 ps for
# clk_link). Arrivals are the slow corner's late ones. The mean counts the
# flops that a data port reaches, or that reach one, through logic alone;
# the reset and test inputs reach every flop and are left out. The hold
# repair that follows mends the registers' data inputs.
proc delay_short_captures { limit bound } {
  # The mean of each clock
  set sums {}
  foreach name [dict keys [port_registers]] {
    set clk [get_pins $name/CLK]
    set clock [get_full_name [get_property $clk clocks]]
    if { [llength $clock] == 1 } {
      dict lappend sums $clock [clock_pin_arrival $clk]
    }
  }
  if { [dict size $sums] == 0 } {
    error "useful skew: no register on a port path"
  }
  set means {}
  dict for {clock arrivals} $sums {
    dict set means $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    puts [format "useful skew: mean arrival of %s %.1f ps over %d port registers" $clock [dict get $means $clock] [llength $arrivals]]
  }
  # The latest partition clock pin of each clock, at the top
  set latest {}
  foreach cell [get_cells -quiet -filter "ref_name==d2d_port"] {
    foreach clk [get_pins -quiet [get_full_name $cell]/clk_*] {
      set clock [get_property $clk clocks]
      if { [llength $clock] == 1 } {
        set arrival [clock_pin_arrival $clk]
        set name [get_full_name $clock]
        if { ![dict exists $latest $name] || $arrival > [dict get $latest $name] } {
          dict set latest $name $arrival
        }
      }
    }
  }
  dict for {clock arrival} $latest {
    puts [format "useful skew: latest partition clock pin of %s %.1f ps" $clock $arrival]
  }
  # The path ends are gone once the timer searches again: their capture
  # clock pins and slacks are kept first.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend ends [list [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_property $path endpoint_clock_pin]] \
        [get_property $path slack]]
    }
  }
  set done {}
  set count 0
  foreach end $ends {
    lassign $end name clk_name slack
    if { [dict exists $done $clk_name] } {
      continue
    }
    set partition [expr { [get_property [get_cells $name] ref_name] eq "d2d_port" }]
    if { !$partition && ![is_flop $name] } {
      continue
    }
    dict set done $clk_name 1
    set clk [get_pins $clk_name]
    set launches [find_timing_paths -path_delay max -from $clk]
    set launch [expr { [llength $launches] ? [get_property [lindex $launches 0] slack] : 1e6 }]
    set arrival [clock_pin_arrival $clk]
    set clock [get_full_name [get_property $clk clocks]]
    if { $partition } {
      # A partition at the top: its clock pin takes a BUFx12f (about 20 ps
      # at SS into the pin), and goes at most 5 ps later than the latest
      # partition pin, so that the pins' spread hardly grows. The top's
      # share of a partition input's budget assumes every pin at the pins'
      # mean (Albireo-D2D Specification, section 6), and in run T30e the
      # earliest pins, of u_port0 and u_port5 at the ends of the row, lay
      # 15 to 18 ps under that mean at SS: the three fabric input pins that
      # missed setup were u_port5's. In run T36 u_port5's pin lay 38.5 ps
      # under the latest, which left room for one buffer alone, and three
      # of its fabric inputs missed setup by up to 2.8 ps.
      lassign [list BUFx12f_ASAP7_75t_L 20.0 $latest 5.0 "latest partition pin"] buffer step references allowance what
    } else {
      lassign [list BUFx2_ASAP7_75t_L 15.0 $means $bound mean] buffer step references allowance what
    }
    if { ![dict exists $references $clock] } {
      puts "useful skew $clk_name: clock $clock has no $what, left"
      continue
    }
    set reference [dict get $references $clock]
    set room [expr { int(floor(($reference + $allowance - $arrival) / $step)) }]
    set need [expr { int(ceil(($limit - $slack) / $step)) }]
    set give [expr { int(floor(($launch - $limit) / $step)) }]
    set buffers [expr { max(0, min($need, $room, $give, 2)) }]
    puts [format "useful skew %s: setup %.1f ps, launches %.1f ps, clock %+.1f ps from the %s, %d buffers" \
      $clk_name $slack $launch [expr { $arrival - $reference }] $what $buffers]
    lassign [[sta::sta_to_db_pin $clk] getAvgXY] found x y
    for { set i 0 } { $i < $buffers } { incr i } {
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $clk] -load_pins $clk \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name clkskew_[incr count]
    }
  }
  puts "useful skew: [dict size $done] clock pins short, $count clock buffers"
}

# A register's rising clock arrival at its clock pin, the latest of the
# corners loaded
proc clock_pin_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc is_flop { name } {
  set master [get_property [get_cells $name] ref_name]
  return [expr { [string match DFF* $master] || [string match SDF* $master] }]
}

# The flops that an input reaches through logic alone, or that reach an
# output so
proc port_registers { { held {rst_n scan_en test_mode scan_in*} } } {
  set regs {}
  set seen {}
  foreach { ports forward } [list [all_inputs] 1 [all_outputs] 0] {
    set nets {}
    foreach port $ports {
      set name [get_full_name $port]
      if { ![string match clk* $name] && [lsearch -glob $held $name] < 0 } {
        set net [get_nets -quiet $name]
        if { [llength $net] } {
          lappend nets $net
        }
      }
    }
    set direction [expr { $forward ? "input" : "output" }]
    set other [expr { $forward ? "output" : "input" }]
    while { [llength $nets] } {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      set key $forward/[get_full_name $net]
      if { [dict exists $seen $key] } {
        continue
      }
      dict set seen $key 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==$direction"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if { [is_flop $name] } {
          dict set regs $name 1
        } elseif { ![string match fake* $master] && ![string match ICG* $master] && ![string match d2d_port $master] } {
          foreach next [get_pins -quiet -of_objects $cell -filter "direction==$other"] {
            set net [get_nets -quiet -of_objects $next]
            if { [llength $net] } {
              lappend nets $net
            }
          }
        }
      }
    }
  }
  return $regs
}

# Wire capacitance of the resizer's estimate
# The nets that the repair makes or changes are estimated from placement
# with the kit's 0.173 fF/um, and the extraction reads more: on run E16f's
# route the 454 two-pin signal nets with at least 50 um between their pins
# read 0.213 fF/um of their pin distance at SS. There the slew repair had
# put a BUFx2 11 um from the BUFx6f that drove the 144 um wire into
# u_rx_buf/fab_rx_data[203], taking the 129 um left as under its margin;
# that wire extracted at 0.232 fF/um, and the pin ended 2.6 ps over the
# limit. The estimate takes the extraction's figure of the level itself,
# and the kit's where that is lower.
proc measured_wire_capacitance { } {
  global block
  set scene [sta::find_scene slow]
  set dbu [$block getDbUnitsPerMicron]
  set capacitance 0.0
  set length 0.0
  set nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 2 } {
      continue
    }
    set xy {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xy $x $y
    }
    lassign $xy x0 y0 x1 y1
    set distance [expr { (abs($x0 - $x1) + abs($y0 - $y1)) / double($dbu) }]
    if { $distance < 50.0 } {
      continue
    }
    set capacitance [expr { $capacitance + [[sta::find_net [$net getName]] wire_capacitance $scene max] }]
    set length [expr { $length + $distance }]
    incr nets
  }
  if { $nets == 0 } {
    error "wire capacitance: no two-pin net of 50 um or more"
  }
  set per_um [expr { $capacitance / $length * 1e15 }]
  puts [format "wire capacitance: %d two-pin nets over %.0f um, %.4f fF/um on the extraction at SS" $nets $length $per_um]
  return $per_um
}
set file [open $platform/setRC.tcl]
set found [regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $file] line kit_resistance kit_capacitance]
close $file
if { !$found } {
  error "wire capacitance: no signal wire line in the kit's setRC.tcl"
}
set wire_capacitance [expr { max($kit_capacitance, [measured_wire_capacitance]) }]
set_wire_rc -signal -resistance $kit_resistance -capacitance $wire_capacitance
puts [format "wire capacitance of the estimate: %.4f fF/um" $wire_capacitance]

# Repair
remove_fillers
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# A new buffer's net has no global route yet, and rebuffering then stops
# (RSZ-0074): the ECO only sizes and swaps Vt for setup. Slew
# repair may buffer; where it stops, the ECO goes on without it.
# The top keeps the margins of its global routing. On run T23's route the
# repair without them left 37 pins over the slew limit at SS by its own
# reading, and a second pass with them left 3.
# The partition keeps 20 as well: after run E16's second ECO one pin read
# 0.3219 ns of slew at SS against 0.32, where the repair had left it under,
# and with 10 the reroute after run E16e's ECO left one pin at 0.3206 ns
# (u_rx_buf/fab_rx_data[245], a BUFx2 over 142 um of wire).
set margins "-slew_margin 20 -cap_margin 20"
if { [catch { repair_design {*}$margins } message] } {
  puts "repair_design stopped: $message"
}
# Setup is repaired to 20 ps over its limit, since the reroute takes some
# of it back. Pins are not swapped: a swapped net keeps its wire to the old
# pin, and the resizer estimates the net afresh from placement, far under
# its routed load. In run E16d's ECO a swap on u_port_mbist/_1222_ read as
# a gain of about 19 ps into u_port_mbist/failed, and once routed that gate
# was 4 ps slower and the register missed by 8.7 ps at SS.
repair_timing -setup -setup_margin 20 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
# Sizing leaves every net's wire in place, so the extraction is read again
# for all of them: the resizer's own estimate of the nets it touched is
# the placement's.
foreach corner $corners {
  read_spef -corner $corner build/$level/${stage}_start.spef
}
puts [format "after sizing, on the extraction: setup %.2f ps" [sta::worst_slack -max]]
# Scan hops keep 8 ps: the reroute took about 4 ps from them, and after
# run E16's ECO 20 of them missed hold by up to 4.0 ps at FF.
delay_short_captures 20.0 30.0
# Other endpoints keep 8 ps of hold as well. The reroute took up to 7.0 ps
# from an endpoint the ECO had left alone in run E17, and 6.3 ps from
# u_rx_ingress.beat_toggle (behind phy_rx_valid) in run E18; and the ECO's
# reading at FF, with both corners loaded, counts the port budgets from a
# reference register chosen for both corners, 1.3 to 2.9 ps later at FF
# than the one sign-off chooses for FF alone. E18's ECO read +5.1 ps at
# beat_toggle, FF alone +2.3 ps, and after the reroute sign-off read
# -4.0 ps.
# Memory macro inputs keep 12 ps. In run E21 the ECO left
# u_retry_buf/g_macro[1] wd_in[148] above its 8 ps, and sign-off read
# -0.73 ps there at FF: the ECO reads both corners at once, which read the
# pin 4 ps better than FF alone, and the reroute took the rest. The macros'
# pins stand in a row on one edge, where the reroute moves the wires most.
repair_hold "" 8.0 0 8.0 12.0

# Only new and resized cells move in legalization. The ECO times the
# clock tree and the registers where they stand, and a legalization free to
# move them changes what it timed: in run T32 u_ahb_regs.error_second, which
# the ECO read at +12.5 ps of hold at FF, missed by 4.9 ps after the
# legalization and the reroute.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize $level
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "legalization: [llength $locked] cells held in place"
# The top allows the thin mesh bus overflow, as its global route does, and
# leaves it to the detailed router.
set congestion [expr { $level eq "albireo_d2d" ? "-congestion_iterations 3 -allow_congestion" : "" }]
global_route -end_incremental {*}$congestion
set after [net_shapes]

# Nets whose pins changed or moved are counted. The router takes every
# net again from its guides, and with the other nets' wires kept it left 76
# of them open and stopped (segmentation fault, 13 minutes in): every
# signal wire is removed, and the nets are routed from the new guides.
# Clock wires go too. With the wires of the clock nets that the repair left
# alone kept, a trial's reroute found 69,086 violations after its first
# iteration and then stopped on broken clock nets (DRT-0206,
# clknet_leaf_11_clk_tx_in and others).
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

route_and_fill build/$level/${stage}_drc.rpt build/$level/${stage}_routed.odb

write_db build/$level/$stage.odb
