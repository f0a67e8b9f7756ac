# ===========================================================================
# power_report.tcl  Typical power of one level from simulated activity
# ===========================================================================

set level $::env(POWER_LEVEL)
set output $::env(POWER_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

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
read_db $::env(POWER_DB)
read_sdc flow/$level/func.sdc
source $platform/setRC.tcl
if { $::env(POWER_SPEF) ne "" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Activity
read_saif -scope dut $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $output.annotation

# Power
report_power -format json -digits 6 > $output.json
puts "power report written"
