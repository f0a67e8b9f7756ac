# ===========================================================================
# macros.tcl  albireo_d2d partition placement
# ===========================================================================

source flow/scripts/load.tcl

source flow/albireo_d2d/outline.tcl

# Partitions
for { set p 0 } { $p < 6 } { incr p } {
  set x [expr { $channel + $p * ($partition_width + $channel) }]
  place_macro -macro_name u_port$p -location [list $x $strip] -orientation R0
}

# The register block is placed without a region. Held in the centre channel
# (run T16) or in the north strip (T14, T15), its cells and their buffers
# overflowed global routing there; placed free, they spread along the north
# strip toward each partition's control pins, and a diagnostic global route
# overflowed by 5,121 against 55,923 with the centre channel region (T17).

write_db build/$level/3_macros.odb
