# ===========================================================================
# ir.tcl  Static IR drop of one level in one workload
# ===========================================================================

set level $::env(IR_LEVEL)
set output $::env(IR_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set supply 0.7

# Typical views
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach file {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $file ${vt}VT]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if { $level eq "albireo_d2d" } {
  read_liberty build/d2d_port/d2d_port_typical.lib
}

# Design and parasitics
# The kit gives M8 and M9 no resistance, which stops the solver (PSM-0021).
read_db $::env(IR_DB)
read_sdc flow/$level/func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
if { $::env(IR_SPEF) ne "" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Workload power
# Cells take the workload's activity. Macros and partitions take the fixed
# power worked out from their enables and the partition's own runs.
read_saif -scope dut $::env(IR_SAIF)
# Instance names keep the database's escaped brackets, so lines are split
# by pattern rather than read as Tcl lists.
set file [open $::env(IR_INSTANCE_POWER)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^(\S+) (\S+)$} $line -> instance watts] } {
    set_pdnsim_inst_power -inst $instance -power $watts
  } elseif { $line ne "" } {
    error "unread instance power line '$line'"
  }
}
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# Feed points
# The top is fed at its microbumps, floor(width / 40) columns and
# floor(height / 40) rows at a 40 um pitch centred on the die, VDD and VSS in
# a checkerboard, each on its M9 strap 2 um east (VDD) or west (VSS) of the
# bump centre, at seven points 2 um apart along 12 um of the strap under
# the bump's 16 um pad (one point alone fell between the solver's nodes on
# the VSS straps, flow/albireo_d2d/pdn.tcl). The partition is fed over its M5 straps, which are its supply
# pins. IR_FEED_SHIFT moves every bump feed point, so that a self-test can
# put them off the grid.
set shift [expr { [info exists ::env(IR_FEED_SHIFT)] ? $::env(IR_FEED_SHIFT) : 0.0 }]
set pitch 40.0
set columns [expr { int(floor($die_width / $pitch)) }]
set rows [expr { int(floor($die_height / $pitch)) }]
set bump_x0 [expr { $die_x0 + ($die_width - ($columns - 1) * $pitch) / 2 }]
set bump_y0 [expr { $die_y0 + ($die_height - ($rows - 1) * $pitch) / 2 }]

# A feed point counts only on an M9 wire of its own net
proc on_strap { net x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9"
           && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}

foreach net {VDD VSS} {
  set volts [expr { $net eq "VDD" ? $supply : 0.0 }]
  set_pdnsim_net_voltage -net $net -voltage $volts
  if { $level eq "albireo_d2d" } {
    set sources $output.$net.vsrc
    set file [open $sources w]
    set count 0
    set off 0
    for { set row 0 } { $row < $rows } { incr row } {
      for { set column 0 } { $column < $columns } { incr column } {
        if { (($column + $row) % 2 ? "VSS" : "VDD") ne $net } {
          continue
        }
        set x [expr { $bump_x0 + $column * $pitch + ($net eq "VDD" ? 2.0 : -2.0) + $shift }]
        set y [expr { $bump_y0 + $row * $pitch + $shift }]
        foreach dy {-6 -4 -2 0 2 4 6} {
          incr count
          puts $file [format "%.3f,%.3f,1.6,%.3f" $x [expr { $y + $dy }] $volts]
          if { ![on_strap $net $x [expr { $y + $dy }]] } {
            puts [format "IR feed point of %s at %.3f %.3f is not on its M9 strap" $net $x [expr { $y + $dy }]]
            incr off
          }
        }
      }
    }
    close $file
    puts "IR feed $net $count points, $off off the grid"
    if { $off > 0 } {
      error "$off feed points of $net off the grid"
    }
    analyze_power_grid -net $net -vsrc $sources -voltage_file $output.$net.csv
  } else {
    puts "IR feed $net straps"
    analyze_power_grid -net $net -source_type FULL -voltage_file $output.$net.csv
  }
}
puts "IR done"
