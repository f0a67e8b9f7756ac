# ===========================================================================
# picture.tcl  Instance outlines of a level for its picture
# ===========================================================================

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One line an instance: group, then its box in um. The group is the unit
# (first level of the hierarchical name), or macro, tap or port buffer.
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    set group macro
  } elseif { [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] } {
    continue
  } elseif { [regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit] } {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
close $out
