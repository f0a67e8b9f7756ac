# ===========================================================================
# flat_timing.tcl  Top and partitions timed flat in OpenSTA
# ===========================================================================

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set with_spef [expr { $::env(FLAT_SPEF) ne "0" }]
set allow_negative [expr { [info exists ::env(FLAT_ALLOW_NEGATIVE)] && $::env(FLAT_ALLOW_NEGATIVE) eq "1" }]
set failures {}
set qualifiers {}

# Report and its helpers
file mkdir [file dirname $report]
set out [open $report w]
close $out

proc note { text } {
  puts $text
  set out [open $::report a]
  puts $out $text
  close $out
}

proc section { title } {
  note ""
  note "== $title"
}

proc fail { message } {
  note "FAIL $message"
  lappend ::failures $message
}

# OpenSTA output as a string
proc capture { script } {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $code == 1 } {
    error $message
  }
  return $text
}

# Loads are followed across the partition boundary, which the nets of
# get_pins -of_objects stop at
proc has_load { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    # A top-level input port counts as loaded if its net, which the
    # netlist names after the port, reaches a pin
    if { [get_ports -quiet $name] eq "" } {
      return 1
    }
    set net [get_nets -quiet $name]
    if { $net eq "" } {
      return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if { [get_property $other direction] eq "input" } {
        return 1
      }
    }
    return 0
  }
  set connected [$pin connected_pin_iterator]
  set loaded 0
  while { [$connected has_next] } {
    set other [$connected next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      set loaded 1
    }
  }
  $connected finish
  return $loaded
}

proc finish {} {
  section "Result"
  if { [llength $::failures] } {
    note "result FAIL [join $::failures {; }]"
    exit 1
  } elseif { [llength $::qualifiers] } {
    note "result REPORT-ONLY [join $::qualifiers {; }]"
  } else {
    note "result PASS"
  }
}

note "flat timing albireo_d2d, mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
section "Inputs"
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set macros {fakeram7_64x256 fakeregfile_64x64}
set sdc flow/albireo_d2d/$mode.sdc
set port_sdc flow/d2d_port/flow.sdc

# Kit views of the corner
set libraries {}
foreach vt {L R SL} {
  foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_[format $file ${vt}VT $kit_corner]
  }
}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}

set inputs [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $sdc $port_sdc {*}$libraries]
if { $with_spef } {
  lappend inputs $::env(TOP_SPEF) $::env(PORT_SPEF)
}
if { [info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne "" } {
  lappend inputs $::env(EXTRA_SDC)
}
set missing 0
foreach path $inputs {
  if { ![file isfile $path] } {
    fail "missing file $path"
    incr missing
  }
}
if { $missing } {
  finish
}
note "top netlist        $::env(TOP_NETLIST)"
note "partition netlist  $::env(PORT_NETLIST)"
note "constraints        $sdc"
note "liberty            $kit_corner, [llength $libraries] files (macros by their typical view)"

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# The partition is read as a module and never as its timing view, which
# this session does not load.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PORT_NETLIST)
link_design albireo_d2d

# Partition instances
section "Partition instances"
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == d2d_port" *] { get_full_name $cell }]]
foreach name $partitions {
  set cell [get_cells $name]
  if { [get_property $cell is_hierarchical] } {
    note [format "%-8s linked as module d2d_port" $name]
  } else {
    fail "partition instance $name is unlinked"
  }
}
if { [llength $partitions] != 6 } {
  fail "[llength $partitions] partition instances, not 6"
}

# Taps, fill and decap have no Liberty view and no signal pins. Any other
# cell without a view fails the run.
set black_boxes {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL" } {
    set reference [get_property $cell ref_name]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $reference] } {
      incr physical
    } else {
      lappend black_boxes "[get_full_name $cell] ($reference)"
    }
  }
}
note "taps, fill and decap without a view: $physical"
note "other cells without a view: [llength $black_boxes]"
foreach name [lrange $black_boxes 0 19] {
  note "  $name"
}
if { [llength $black_boxes] } {
  fail "[llength $black_boxes] cells without a view"
}
if { [llength $failures] } {
  finish
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
section "Parasitics"
if { $with_spef } {
  # The top goes first. A partition's read adds its part to each net that
  # crosses its pins, where a read of the top replaces such a net whole.
  read_spef $::env(TOP_SPEF)
  foreach name $partitions {
    read_spef -path $name $::env(PORT_SPEF)
  }
  note "top SPEF           $::env(TOP_SPEF)"
  note "partition SPEF     $::env(PORT_SPEF), once for each of [llength $partitions] instances"
  set annotation [capture { report_parasitic_annotation -report_unannotated }]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    fail "annotation report not parsed"
  } else {
    note "unannotated drivers $unannotated, partially unannotated $partial"

    # A driver whose net has no load is left out of an extracted SPEF and
    # times nothing, so it is counted apart. Loads are looked up for at most
    # 5,000 drivers, and a run beyond that fails on the count alone. The
    # routed levels have about 1,700 such drivers (unread port bits and the
    # tree's dummy loads, run T20).
    set drivers [lmap line [split $annotation "\n"] {
      if { ![string match " *" $line] } continue
      string trim $line
    }]
    set loadless 0
    set bare {}
    foreach name $drivers {
      if { [llength $drivers] <= 5000 && ![has_load $name] } {
        incr loadless
      } else {
        lappend bare $name
      }
    }
    note "drivers without a load: $loadless"
    note "drivers with loads and no parasitics: [llength $bare]"
    foreach name [lrange $bare 0 19] {
      note "  $name"
    }
    if { [llength $bare] } {
      fail "[llength $bare] drivers not fully annotated"
    }
  }
} else {
  note "no SPEF read, wires carry no parasitics (development run)"
  lappend qualifiers "no parasitics"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
section "Constraints"
set ::clock_tree_built 1
# In shift, OpenSTA passes no rising edge through a clock gate whose SE is
# held high (signoff, which times these registers, is not affected), so
# the registers behind each gate went untimed (52,122 endpoints, run T20).
# Each gate's SE pin is therefore set to 0 in shift: its enable is then
# unknown, the clock passes by the same CLK to GCLK arc, and every register
# behind it is timed. The gate's own enable check is the only one lost.
# The constants go in ahead of the SDC, which takes the mean clock arrival
# as it is read: set after it, they left the mean to the 146 ungated
# registers of the 27,944 on clk_link, 23 ps (FF) and 51 ps (SS) after
# the mean of all, and the reference on a top register (E16c and T28).
if { $mode eq "shift" } {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  note "clock gates with SE set to 0 for OpenSTA: [llength $gates]"
}

read_sdc $sdc
if { [info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne "" } {
  read_sdc $::env(EXTRA_SDC)
  note "extra constraints  $::env(EXTRA_SDC)"
  lappend qualifiers "extra constraints"
}
set_propagated_clock [all_clocks]

# The parasitics are read only once. The SDC's port loads count since they
# come before at_mean_arrival, whose timing fixes each net's reduced load;
# read again, the top's SPEF dropped the partitions' part of every net
# through a partition pin (u_port0's clock 13.10 to 4.48 fF, E16c and T28).

# The top's SDC sees the partitions as timing views and sets no derate on
# the macros, which have a typical view only. The partition's own derates
# for them are applied here unless the mode's SDC already sets some.
proc macro_derates {} {
  set written [file rootname $::report].sdc
  write_sdc $written
  set found {}
  set sdc_file [open $written]
  foreach line [split [read $sdc_file] "\n"] {
    foreach macro $::macros {
      if { [string match "set_timing_derate -cell_delay *" $line] && [string first "/$macro\}\]" $line] > 0 } {
        dict lappend found $macro $line
      }
    }
  }
  close $sdc_file
  file delete $written
  return $found
}
set derates [macro_derates]
set port_file [open $port_sdc]
set port_lines [split [read $port_file] "\n"]
close $port_file
foreach macro $macros {
  if { [dict exists $derates $macro] } {
    note "$macro derated by $sdc"
    continue
  }
  note "$macro derated as in $port_sdc"
  foreach line $port_lines {
    if { [string match "set_timing_derate *" $line] && [string first "get_lib_cells */$macro\]" $line] > 0 } {
      eval $line
    }
  }
}
set derates [macro_derates]
foreach macro $macros {
  set lines [expr { [dict exists $derates $macro] ? [dict get $derates $macro] : {} }]
  foreach line $lines {
    note "  $line"
  }
  if { ![regexp -- {-early} $lines] || ![regexp -- {-late} $lines] } {
    fail "$macro has no early and late cell derate"
  }
}

# Clock and endpoint coverage
set unclocked [capture { check_setup -verbose -no_clock }]
# The SE constants of shift (above) differ from the propagated scan enable
# by design: OpenSTA's warning on each gate's SE pin is left out, and only it.
proc drop_se_warnings { text } {
  if { $::mode ne "shift" } {
    return $text
  }
  set kept {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $line] } {
      lappend kept $line
    }
  }
  return [join $kept "\n"]
}
set unclocked [drop_se_warnings $unclocked]
set unclocked_pins 0
if { [string trim $unclocked] ne ""
     && ![regexp {(\d+) unclocked register/latch pins} $unclocked -> unclocked_pins] } {
  foreach line [lrange [split [string trim $unclocked] "\n"] 0 5] {
    note "  $line"
  }
  fail "clock check not parsed"
}
note "unclocked register pins: $unclocked_pins"
if { $unclocked_pins } {
  foreach line [lrange [split [string trim $unclocked] "\n"] 0 10] {
    note "  $line"
  }
  fail "$unclocked_pins register pins reached by no clock"
}

# Any endpoint left untimed fails the run rather than give a slack that
# leaves it out.
set unconstrained [drop_se_warnings [capture { check_setup -verbose -unconstrained_endpoints }]]
set unconstrained_endpoints 0
if { [string trim $unconstrained] ne ""
     && ![regexp {(\d+) unconstrained endpoints} $unconstrained -> unconstrained_endpoints] } {
  fail "endpoint check not parsed"
}
note "unconstrained endpoints: $unconstrained_endpoints"
if { $unconstrained_endpoints } {
  foreach line [lrange [split [string trim $unconstrained] "\n"] 1 10] {
    note "  [string trim $line]"
  }
  fail "$unconstrained_endpoints endpoints untimed"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
section "Slack"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if { ![string is double -strict $worst] || abs($worst) > 1e20 } {
    fail "no $check paths timed"
    note "$check worst_slack_ps none"
    continue
  }
  note [format "%-5s worst_slack_ps %10.1f" $check $worst]
  note [format "%-5s tns_ps         %10.1f" $check $total]
  if { $worst < 0 } {
    if { $allow_negative } {
      note [format "%s slack is negative (%.1f ps), allowed by FLAT_ALLOW_NEGATIVE" $check $worst]
      lappend qualifiers "negative $check slack allowed"
    } else {
      fail [format "%s slack is negative (%.1f ps)" $check $worst]
    }
  }
}

# Worst paths
foreach {check side} {setup max hold min} {
  section "Worst $check paths"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 9]
  note "[llength $ends] paths"
  sta::redirect_file_append_begin $report
  sta::report_path_ends $ends
  sta::redirect_file_end
}

finish
