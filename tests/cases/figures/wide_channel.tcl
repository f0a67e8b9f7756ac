# ===========================================================================
# wide_channel.tcl  Last partition moved 2 um east, in memory
# ===========================================================================

set block [ord::get_db_block]
set inst [$block findInst u_port5]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr { [$box xMin] + 2 * [$block getDbUnitsPerMicron] }] [$box yMin]
