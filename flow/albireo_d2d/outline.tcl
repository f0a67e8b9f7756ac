# ===========================================================================
# outline.tcl  albireo_d2d partition size, channels and strips
# ===========================================================================

# Channels west, between and east of the partitions are 11.952 um, the
# largest multiple of the M3 and M5 pitches (0.144 um) under 12 um, so that
# partition pins land on the top's tracks. The strips north and south are
# 12 um.
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster d2d_port]
set partition_width [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]
set channel 11.952
set strip 12.0
