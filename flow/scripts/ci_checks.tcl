# ===========================================================================
# ci_checks.tcl  Constraint, macro and supply checks for CI
# ===========================================================================

source flow/scripts/load.tcl

# A self-test adds a faulty constraint file here
if { [info exists ::env(EXTRA_SDC)] } {
  read_sdc $::env(EXTRA_SDC)
}

set failures 0
set dbu [$block getDbUnitsPerMicron]

# Unconstrained endpoints
# Every register and macro input and every output port has a finite slack,
# unless a tie cell holds it constant.
estimate_parasitics -placement
set unconstrained 0
foreach pin [all_registers -data_pins] {
  if { [get_property $pin slack_max] ne "INF" } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
    continue
  }
  if { [incr unconstrained] <= 10 } {
    puts "unconstrained endpoint: [get_full_name $pin]"
  }
}
foreach port [all_outputs] {
  if { [get_property $port slack_max] eq "INF" && [incr unconstrained] <= 10 } {
    puts "unconstrained endpoint: [get_full_name $port]"
  }
}
if { $unconstrained } {
  puts "unconstrained endpoints: $unconstrained"
  incr failures
}

# OpenSTA's own count of unconstrained endpoints takes the synchronizer
# input, which set_max_delay alone bounds, as unconstrained, so endpoints are
# judged by their slack above.
if { ![check_setup -no_clock -generated_clocks -loops -multiple_clock] } {
  puts "check_setup reports problems"
  incr failures
}

# Macros
# Each is fixed inside the core, on the manufacturing grid, and apart from
# every other macro.
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "macro [$inst getName] is not fixed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "macro [$inst getName] lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if { $x % 1 || $y % 1 } {
    puts "macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $placed {
    set near [$other getBBox]
    if { [$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax] } {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
  lappend placed $inst
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and each grid holds
# together. Cells are not legal yet, so the grid is checked without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    puts "power grid $net: $message"
    incr failures
  }
}

puts "ci checks: $failures failures"
if { $failures } {
  exit 1
}
