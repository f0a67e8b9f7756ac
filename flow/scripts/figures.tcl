# ===========================================================================
# figures.tcl  Layout and clock figures of a level at one corner
# ===========================================================================

set level $::env(LEVEL)
set corner $::env(CORNERS)
set part $::env(FIGURES_PART)
set layout_figures [expr { $corner eq "slow" }]
set failures {}

# Report and its helpers
file mkdir [file dirname $part]
set out [open $part w]
close $out

proc note { text } {
  puts $text
  set out [open $::part a]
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

proc finish {} {
  section "Result $::corner"
  if { [llength $::failures] } {
    note "result FAIL [join $::failures {; }]"
    exit 1
  }
  note "result PASS"
  exit 0
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

note "figures $level, corner $corner, database $::env(STAGE_INPUT)"

# ---------------------------------------------------------------------------
# Database, views and constraints
# ---------------------------------------------------------------------------
section "Inputs $corner"
set required [list $::env(STAGE_INPUT) flow/$level/func.sdc]
if { $level eq "albireo_d2d" } {
  set view [expr { [info exists ::env(PORT_VIEW)] && $::env(PORT_VIEW) ne "" ? "_$::env(PORT_VIEW)" : "" }]
  lappend required build/d2d_port/d2d_port${view}_$corner.lib
}
if { [info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne "" } {
  lappend required $::env(FIGURES_SPEF)
}
foreach path $required {
  if { ![file isfile $path] } {
    if { [file extension $path] eq ".odb" } {
      fail "missing database $path"
    } else {
      fail "missing file $path"
    }
  }
}
if { [llength $failures] } {
  finish
}

# Design in mode func
set ::clock_tree_built 1
set ::env(MODE) func
source flow/scripts/load.tcl
set dbu [$block getDbUnitsPerMicron]
if { [info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne "" } {
  read_sdc $::env(EXTRA_SDC)
  note "extra constraints $::env(EXTRA_SDC)"
}
if { [info exists ::env(FIGURES_EDIT)] && $::env(FIGURES_EDIT) ne "" } {
  source $::env(FIGURES_EDIT)
  note "database edited by $::env(FIGURES_EDIT)"
}
set_propagated_clock [all_clocks]
if { [info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne "" } {
  read_spef $::env(FIGURES_SPEF)
  note "parasitics $::env(FIGURES_SPEF)"
} else {
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}
note "constraints flow/$level/func.sdc, clocks propagated"

# Clock network pins and the cells that drive them
set clock_pins {}
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  lappend clock_pins $pin
  if { [get_property $pin direction] eq "output" } {
    set cell [get_cells -of_objects $pin]
    dict set clock_cells [get_full_name $cell] [sta::sta_to_db_inst $cell]
  }
}

# Register clock pins, macros and partitions left out
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { ![[$inst getMaster] isBlock] } {
    lappend register_pins $pin
  }
}

# ---------------------------------------------------------------------------
# Threshold voltages
# ---------------------------------------------------------------------------
if { $layout_figures } {
  section "Vt"

  # Taps, fill and decap are left out, and so are macros and partitions
  set counted 0
  set slvt 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      continue
    }
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      incr physical
      continue
    }
    incr counted
    if { [string match *_SL $name] } {
      incr slvt
    }
  }
  note "standard cells $counted, of which SLVT (*_SL) $slvt, taps, fill and decap excluded $physical"
  if { $counted == 0 } {
    fail "no standard cells counted"
    set share 0.0
  } else {
    set share [expr { 100.0 * $slvt / $counted }]
  }
  note [format "slvt_share_pct %.2f (limit 35)" $share]
  if { $share > 35.0 } {
    fail [format "SLVT share %.2f%% over 35%%" $share]
  }

  # Flops and clock tree cells must be LVT (*_L)
  set flops {}
  foreach pin $register_pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if { ![string match *_L [$master getName]] } {
      lappend flops "$name ([$master getName])"
    }
  }
  note "flops_not_lvt [llength $flops] of [llength $register_pins]"
  foreach line [lsort $flops] {
    note "  $line"
  }
  if { [llength $flops] } {
    fail "[llength $flops] flops not LVT"
  }

  # Clock tree cells
  set tree_cells {}
  dict for {name inst} $clock_cells {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![string match *_L $master] } {
      lappend tree_cells "$name ($master)"
    }
  }
  note "clock_cells_not_lvt [llength $tree_cells] of [llength [dict keys $clock_cells]] cells driving clock nets"
  foreach line [lsort $tree_cells] {
    note "  $line"
  }
  if { [llength $tree_cells] } {
    fail "[llength $tree_cells] clock tree cells not LVT"
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Rows are cut 1.08 um around each macro at the taps stage, and that band
# counts as its halo when the instance carries none of its own.
if { $layout_figures && $level eq "d2d_port" } {
  section "Utilization"
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_boxes {}
  set default_halo [expr { round(1.08 * $dbu) }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if { $halo eq "NULL" } {
        set margins [list $default_halo $default_halo $default_halo $default_halo]
      } else {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
      }
      lassign $margins left bottom right top
      lappend macro_boxes [list \
        [expr { max([$box xMin] - $left, [$core xMin]) }] [expr { max([$box yMin] - $bottom, [$core yMin]) }] \
        [expr { min([$box xMax] + $right, [$core xMax]) }] [expr { min([$box yMax] + $top, [$core yMax]) }]]
      continue
    }
    if { [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
  }

  # Union of the macro boxes with their halos, since neighbouring halos
  # overlap where banks stand closer than two halos
  set xs [lsort -integer -unique [concat {*}[lmap box $macro_boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set blocked 0.0
  for { set k 0 } { $k < [llength $xs] - 1 } { incr k } {
    set x0 [lindex $xs $k]
    set x1 [lindex $xs [expr { $k + 1 }]]
    set spans {}
    foreach box $macro_boxes {
      if { [lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 } {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if { $y0 > $reach } {
        set covered [expr { $covered + $y1 - $y0 }]
        set reach $y1
      } elseif { $y1 > $reach } {
        set covered [expr { $covered + $y1 - $reach }]
        set reach $y1
      }
    }
    set blocked [expr { $blocked + double($x1 - $x0) * $covered }]
  }
  set core_area [expr { [$core dx] * double([$core dy]) }]
  set free_area [expr { $core_area - $blocked }]
  set utilization [expr { 100.0 * $cell_area / $free_area }]
  note "formula: standard-cell area / (core area - area of macros with their halos)"
  note "standard cells include taps and exclude fill and decap"
  note [format "standard-cell area %.1f um2" [expr { $cell_area / ($dbu * $dbu) }]]
  note [format "core area %.1f um2, macros with halos %.1f um2 ([llength $macro_boxes] macros)" \
    [expr { $core_area / ($dbu * $dbu) }] [expr { $blocked / ($dbu * $dbu) }]]
  note [format "utilization_pct %.2f (target 52, reported only)" $utilization]

  # The outline was sized on cells and macros over the core (Albireo-D2D
  # Specification, section 7.1), which is the figure the 52% applies to.
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  note [format "macro_utilization_pct %.2f (cells and macros over the core, reported only)" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}

# ---------------------------------------------------------------------------
# Channels and outline
# ---------------------------------------------------------------------------
if { $layout_figures && $level eq "albireo_d2d" } {
  section "Channels"
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "d2d_port" } {
      set box [$inst getBBox]
      lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set partitions [lsort -integer -index 1 $partitions]
  note "partition instances [llength $partitions]"
  if { [llength $partitions] < 2 } {
    fail "fewer than two partition instances"
  }
  set widest 0.0
  for { set k 1 } { $k < [llength $partitions] } { incr k } {
    lassign [lindex $partitions [expr { $k - 1 }]] west_name - west_y0 west_x1 west_y1
    lassign [lindex $partitions $k] east_name east_x0 east_y0 - east_y1
    if { $east_y0 >= $west_y1 || $west_y0 >= $east_y1 } {
      note "$west_name and $east_name do not face each other"
      continue
    }
    set width [um [expr { $east_x0 - $west_x1 }]]
    set widest [expr { max($widest, $width) }]
    note [format "channel %-8s %-8s %8.3f um" $west_name $east_name $width]
    if { $width > 12.0 } {
      fail [format "channel between %s and %s is %.3f um, over 12 um" $west_name $east_name $width]
    } elseif { $width < 0 } {
      fail "$west_name and $east_name overlap"
    }
  }
  note [format "channel_max_um %.3f (limit 12)" $widest]

  # Outline
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  note [format "outline %.3f x %.3f um" $width $height]
  note [format "aspect_ratio %.2f (plan about 4:1, reported only)" [expr { $width / $height }]]
}

# ---------------------------------------------------------------------------
# Clock latency and skew
# ---------------------------------------------------------------------------
# Latency is the late arrival of the rising edge at each register clock pin,
# derates included. Macros and partitions are left out.
section "Clock $corner"
set latencies {}
set unclocked 0
foreach pin $register_pins {
  set clocks [get_property $pin clocks]
  if { ![llength $clocks] } {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    dict lappend latencies [get_name $clock] $arrival
  }
}
note "register clock pins [llength $register_pins] (macros and partitions left out), reached by no clock $unclocked"
if { ![dict size $latencies] } {
  fail "no register reached by a clock"
}
dict for {clock values} $latencies {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  note [format "clock %-9s corner %-7s registers %6d latency_min_ps %8.1f latency_mean_ps %8.1f latency_max_ps %8.1f skew_ps %8.1f" \
    $clock $corner [llength $values] $low $mean $high [expr { $high - $low }]]
}

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------
section "Clock slew $corner"

# Clock-path limit set by the SDC, if any
set written [file rootname $part].sdc
write_sdc $written
set sdc_file [open $written]
set limit ""
foreach line [split [read $sdc_file] "\n"] {
  if { [string match "set_max_transition*" $line] && [string first "-clock_path" $line] >= 0 } {
    if { ![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} $line -> value] } {
      fail "clock slew limit not parsed: $line"
      continue
    }
    set limit [expr { $limit eq "" ? $value : min($limit, $value) }]
  }
}
close $sdc_file
file delete $written

# Worst slew at register clock pins
set worst_register 0.0
set worst_register_pin none
foreach pin $register_pins {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_register } {
    set worst_register $slew
    set worst_register_pin [get_full_name $pin]
  }
}
note [format "clock_pin_slew_max_ps %.1f at %s" $worst_register $worst_register_pin]

if { $limit eq "" } {
  note "slew check not applicable: the SDC sets no clock-path max transition"
} else {
  set over 0
  set worst 0.0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
    if { $slew > $limit } {
      if { $over < 20 } {
        note [format "  %-60s %8.1f ps" [get_full_name $pin] $slew]
      }
      incr over
    }
  }
  note [format "clock tree pins %d, limit %.1f ps, worst %.1f ps, over the limit %d" [llength $clock_pins] $limit $worst $over]
  if { $over } {
    fail "$over clock tree pins over the $limit ps slew limit"
  }
}

finish
