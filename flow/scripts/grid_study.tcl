# ===========================================================================
# grid_study.tcl  Drop of the top's grid under the partitions' current
# ===========================================================================
# A study, not a check: it reads a grid-stage database of the top
# (GRID_DB, written by flow/albireo_d2d/pdn.tcl with GRID_STRAPS and
# GRID_OUTPUT), draws GRID_PARTITION_MW from each partition instance and
# nothing from the top's own cells, feeds each rail at the bump points that
# flow/scripts/ir.tcl uses, and prints the drop at each partition's supply
# terminal and the worst drop at any other instance. Resistances are the
# platform's, with M8 and M9 as in flow/scripts/ir.tcl. Drops scale with
# the partitions' power.

set level albireo_d2d
set ::env(LEVEL) $level
set ::env(STAGE_INPUT) $::env(GRID_DB)
set ::env(CORNERS) typical
source flow/scripts/load.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set supply 0.7
set watts [expr { $::env(GRID_PARTITION_MW) / 1000.0 }]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    lappend partitions [$inst getName]
  }
}
if { [llength $partitions] != 6 } {
  error "found [llength $partitions] partition instances, not 6"
}

# Bumps
# A checkerboard at a 40 um pitch centred on the die, each fed at seven
# points along its strap 2 um east (VDD) or west (VSS) of the bump centre
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 40.0
set columns [expr { int(floor([$die dx] / double($dbu) / $pitch)) }]
set rows [expr { int(floor([$die dy] / double($dbu) / $pitch)) }]
set bump_x0 [expr { [$die xMin] / double($dbu) + ([$die dx] / double($dbu) - ($columns - 1) * $pitch) / 2 }]
set bump_y0 [expr { [$die yMin] / double($dbu) + ([$die dy] / double($dbu) - ($rows - 1) * $pitch) / 2 }]

foreach net {VDD VSS} parity {0 1} side {2.0 -2.0} volts [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $::env(GRID_OUTPUT).$net.vsrc
  set file [open $sources w]
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      if { ($column + $row) % 2 == $parity } {
        foreach dy {-6 -4 -2 0 2 4 6} {
          puts $file [format "%.3f,%.3f,1.6,%.3f" [expr { $bump_x0 + $column * $pitch + $side }] \
            [expr { $bump_y0 + $row * $pitch + $dy }] $volts]
        }
      }
    }
  }
  close $file
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(GRID_OUTPUT).$net.csv

  # Drops in mV
  set file [open $::env(GRID_OUTPUT).$net.csv]
  gets $file header
  set terminal 0.0
  set other 0.0
  set count 0
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      error "unread line '$line'"
    }
    set drop [expr { abs($volts - [lindex $fields 5]) * 1e3 }]
    if { [lindex $fields 0] in $partitions } {
      set terminal [expr { max($terminal, $drop) }]
      incr count
    } else {
      set other [expr { max($other, $drop) }]
    }
  }
  close $file
  if { $count != 6 } {
    error "$count partition terminals in $::env(GRID_OUTPUT).$net.csv, not 6"
  }
  puts [format "grid study %s: %.1f mW a partition, terminal %.2f mV, other instances %.2f mV" \
    $net $::env(GRID_PARTITION_MW) $terminal $other]
}
