# ===========================================================================
# taps.tcl  Row cuts around macros, taps and end caps
# ===========================================================================

source flow/scripts/load.tcl

# Every row segment, however short, gets a tap at each end, so cells in the
# short rows beside macros stay within the kit's tap distance.
# In the partition the rows keep 1.44 um from macros above and below, which
# closes the 2.88 um gap between the retry buffers. Its rails got no vias to
# the M5 straps there, and a cell in it hung on 33 um of M2 rail: 1.9% of
# VSS drop (signoff ir on run R2).
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y [expr { $level eq "d2d_port" ? 1.44 : 1.08 }]

write_db build/$level/5_taps.odb
