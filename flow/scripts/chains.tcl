# ===========================================================================
# chains.tcl  Scan chains stitched by placement
# ===========================================================================

source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]

# Chain ends
# A chain starts at a scan_in bit that drives nothing yet and ends at the
# scan_out bit of the same index, which the RTL ties low.
set heads {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    set net [$bterm getNet]
    if { [llength [$net getITerms]] == 0 } {
      lappend heads $index
    }
  }
}
set heads [lsort -integer $heads]
set chains [llength $heads]

# Clock domain of a flop
# The clock net is followed back through buffers and clock gates to its
# port, so that each chain keeps to one clock and needs no lockup latch.
proc clock_root { net } {
  global roots
  set start [$net getName]
  if { [info exists roots($start)] } {
    return $roots($start)
  }
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [set roots($start) none]
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
    if { $input eq "NULL" } {
      return [set roots($start) none]
    }
    set net [$input getNet]
  }
  return [set roots($start) [[lindex [$net getBTerms] 0] getName]]
}

# Scan flops by domain, in a snake over 5.4 um bands
set band [expr { 5.4 * $dbu }]
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $band) }]
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
}

# Chains per domain, in proportion to its flops and at least one each
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
dict for {domain flops} $domains {
  lappend shares [list $domain [expr { max(1, round($chains * [llength $flops] / double($total))) }] [llength $flops]]
}
set shares [lsort -integer -decreasing -index 2 $shares]
set spare [expr { $chains - [tcl::mathop::+ {*}[lmap share $shares { lindex $share 1 }]] }]
lset shares 0 1 [expr { [lindex $shares 0 1] + $spare }]

# Stitching
# No chain may end on a synchronizer's first stage (the meta register of
# sync2): the last flop that is no first stage moves to the chain's end.
# Swapping the last two alone left a first stage at the end where two stood
# together (u_pwr_ctrl.gen_port[0].u_sync_fab.meta[2] on scan_out[54], run
# T20).
set next 0
foreach share $shares {
  lassign $share domain count size
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set flops [lsort -integer -index 0 $flops]
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { $k * $size / $count }]
    set last [expr { ($k + 1) * $size / $count - 1 }]
    set members {}
    foreach flop [lrange $flops $first $last] {
      lappend members [lindex $flop 2]
    }
    set pick [expr { [llength $members] - 1 }]
    while { $pick >= 0 && [string match *meta* [[lindex $members $pick] getName]] } {
      incr pick -1
    }
    if { $pick < 0 } {
      error "chain $index holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $pick $pick] [list [lindex $members $pick]]]

    set index [lindex $heads $next]
    incr next
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
      if { $source eq "NULL" } {
        set source [odb::dbNet_create $block "scan_chain_[$flop getName]"]
        [$flop findITerm QN] connect $source
      }
    }
    set tail [$block findBTerm "scan_out\[$index\]"]
    set tie [$tail getNet]
    $tail disconnect
    $tail connect $source
    if { [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1 } {
      odb::dbInst_destroy [[$tie getFirstOutput] getInst]
      odb::dbNet_destroy $tie
    }
    puts "chain $index: [llength $members] flops on $domain"
  }
}

write_db build/$level/9_chains.odb
