# ===========================================================================
# check_floorplan.tcl  Placed partition against its floorplan targets
# ===========================================================================

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Cells, taps and macros over the core, 52% within 5 points. Placement adds
# taps and repair buffers to the area that sized the core.
set target [expr { [info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 0.52 }]
set tolerance 0.05
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER} } {
    continue
  }
  set used [expr { $used + [$master getWidth] * double([$master getHeight]) }]
}
set core [$block getCoreArea]
set utilization [expr { $used / ([$core dx] * double([$core dy])) }]
puts [format "utilization %.3f (target %.2f, tolerance %.2f)" $utilization $target $tolerance]
if { abs($utilization - $target) > $tolerance } {
  fail [format "utilization %.3f is more than %.2f from %.2f" $utilization $tolerance $target]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Pin edges: retry buffers face east, receive buffers west. No standard cell
# comes within 1 um of a macro, and the receive buffer columns stand at
# least 10 um apart.
set facing {fakeram7_64x256 east fakeregfile_64x64 west}
set keepout [expr { round(1.0 * $dbu) }]
set macros {}
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_x [expr { $pin_x + [[$iterm getBBox] xCenter] }]
    incr pins
  }
  set side [expr { $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west" }]
  puts [format "%-32s %-5s pins %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] $side [um [$box xMin]] [um [$box yMin]]]
  if { $side ne [dict get $facing [$master getName]] } {
    fail "[$inst getName] pins face $side"
  }
  if { [$master getName] eq "fakeregfile_64x64" } {
    lappend columns [$box xMin] [$box xMax]
  }
}
set column_starts [lsort -unique -integer [lmap {low high} $columns { set low }]]
set column_ends [lsort -unique -integer [lmap {low high} $columns { set high }]]
if { [llength $column_starts] != 2 } {
  fail "receive buffers stand in [llength $column_starts] columns"
} else {
  set channel [um [expr { [lindex $column_starts 1] - [lindex $column_ends 0] }]]
  puts [format "receive buffer channel %.2f um" $channel]
  if { $channel < 10.0 } {
    fail [format "receive buffer channel %.2f um is under 10 um" $channel]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if { [$box xMax] > [$zone xMin] - $keepout && [$box xMin] < [$zone xMax] + $keepout
         && [$box yMax] > [$zone yMin] - $keepout && [$box yMin] < [$zone yMax] + $keepout } {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set order [open flow/d2d_port/pins.order]
set misplaced 0
while { [gets $order line] >= 0 } {
  if { [string match #* $line] } {
    continue
  }
  if { [lindex $line 0] eq "group" } {
    lassign $line - edge - from to
    continue
  }
  set box [[lindex [[$block findBTerm $line] getBPins] 0] getBBox]
  set along [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  switch $edge {
    north { set ok [expr { [$box yMax] == [$die yMax] }] }
    south { set ok [expr { [$box yMin] == [$die yMin] }] }
  }
  set fraction [expr { ($along - [$die xMin]) / double([$die dx]) }]
  if { !$ok || $fraction < $from - 0.005 || $fraction > $to + 0.005 } {
    incr misplaced
  }
}
close $order
puts "pins off their edge or span: $misplaced"
if { $misplaced } {
  fail "$misplaced pins off their edge or span"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# The partition keeps to M1-M5, pins and grid included.
set top_level [[$tech findLayer M5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Eight chains once stitched, every flop a scan flop before that
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] } {
    incr plain
  } elseif { [string match SDFH* $name] } {
    incr scan
  }
}
set chains 0
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    set driver [[$bterm getNet] getFirstOutput]
    while { $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if { $driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]] } {
      incr chains
    }
  }
}
puts "scan flops $scan, plain flops $plain, chains $chains"
if { $plain || !$scan } {
  fail "$plain flops without scan"
}
if { $chains != 0 && $chains != 8 } {
  fail "$chains scan chains, not 8"
}

puts "floorplan check: $failures failures"
if { $failures } {
  exit 1
}
