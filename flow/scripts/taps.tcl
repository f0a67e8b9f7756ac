# ===========================================================================
# taps.tcl  Row cuts around macros, taps and end caps
# ===========================================================================

source flow/scripts/load.tcl

# Every row segment, however short, gets a tap at each end, so cells in the
# short rows beside macros stay within the kit's tap distance.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

write_db build/$level/5_taps.odb
