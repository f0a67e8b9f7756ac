# ===========================================================================
# pins.tcl  Pin placement from the committed pin order
# ===========================================================================

source flow/scripts/load.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Span of a reference along an edge, in um
proc span { reference edge } {
  set dbu [$::block getDbUnitsPerMicron]
  set across [expr { $edge in {north south} }]
  if { $reference eq "die" } {
    set box [$::block getDieArea]
  } elseif { [string match channel:* $reference] } {
    lassign [split $reference :] - west east
    set box_west [[$::block findInst $west] getBBox]
    set box_east [[$::block findInst $east] getBBox]
    return [list [expr { [$box_west xMax] / double($dbu) }] [expr { [$box_east xMin] / double($dbu) }]]
  } else {
    set box [[$::block findInst $reference] getBBox]
  }
  if { $across } {
    return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
  }
  return [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Nearest track of a layer, so that pins sit on the routing grid at both
# levels
proc on_track { layer along vertical } {
  set dbu [$::block getDbUnitsPerMicron]
  set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if { $vertical } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr { round(($along * $dbu - $origin) / double($step)) }]
  return [expr { ($origin + $index * $step) / double($dbu) }]
}

# Track pitch of a layer, in um
proc track_step { layer vertical } {
  set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [expr { $vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0] }] origin count step
  return [expr { $step / double([$::block getDbUnitsPerMicron]) }]
}

# Groups from the order file
# A group may end in "tracks PERIOD FIRST COUNT STEP": its pins then take
# COUNT tracks STEP apart from track FIRST of each PERIOD tracks, counted
# from the first track in its span, in place of an even spread.
set edge_names {north top south bottom west left east right}
set order [open flow/$level/pins.order]
set groups {}
while { [gets $order line] >= 0 } {
  if { [string match #* $line] } {
    continue
  }
  if { [lindex $line 0] eq "group" } {
    lassign $line - edge reference from to
    lassign [span $reference $edge] low high
    set start [expr { $low + $from * ($high - $low) }]
    set end [expr { $low + $to * ($high - $low) }]
    set tracks [expr { [lindex $line 5] eq "tracks" ? [lrange $line 6 9] : {} }]
    lappend groups [list [dict get $edge_names $edge] $start $end $tracks]
    set members([llength $groups]) {}
    continue
  }
  lappend members([llength $groups]) $line
}
close $order

# Layers
# North and south pins alternate between two vertical layers, which doubles
# the spacing on each. The partition keeps M6 and above for the top, whose
# mesh bus runs on M6.
set layers [dict get {
  d2d_port    {vertical {M3 M5} horizontal {M4}}
  albireo_d2d {vertical {M5 M7} horizontal {M6}}
} $level]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set depth 0.5

# Pins evenly spread over each group's span, in order, or on its tracks
for { set k 1 } { $k <= [llength $groups] } { incr k } {
  lassign [lindex $groups $k-1] side start end tracks
  set count [llength $members($k)]
  set step [expr { ($end - $start) / $count }]
  set vertical [expr { $side in {top bottom} }]
  set choices [dict get $layers [expr { $vertical ? "vertical" : "horizontal" }]]
  for { set i 0 } { $i < $count } { incr i } {
    set layer [lindex $choices [expr { $i % [llength $choices] }]]
    if { $tracks ne {} } {
      lassign $tracks period first per_period spacing
      set track_pitch [track_step $layer $vertical]
      set base [on_track $layer $start $vertical]
      if { $base < $start } {
        set base [expr { $base + $track_pitch }]
      }
      set index [expr { ($i / $per_period) * $period + $first + ($i % $per_period) * $spacing }]
      set along [on_track $layer [expr { $base + $index * $track_pitch }] $vertical]
      if { $along > $end } {
        error "[lindex $members($k) $i] at $along falls beyond its group's span ($end)"
      }
    } else {
      set along [on_track $layer [expr { $start + ($i + 0.5) * $step }] $vertical]
    }
    set width [expr { [[[$db getTech] findLayer $layer] getWidth] / double($dbu) }]
    switch $side {
      top    { set location [list $along [expr { $die_y1 - $depth / 2 }]]; set size [list $width $depth] }
      bottom { set location [list $along [expr { $depth / 2 }]]; set size [list $width $depth] }
      left   { set location [list [expr { $depth / 2 }] $along]; set size [list $depth $width] }
      right  { set location [list [expr { $die_x1 - $depth / 2 }] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name [lindex $members($k) $i] -layer $layer -location $location -pin_size $size
  }
}

write_db build/$level/4_pins.odb
