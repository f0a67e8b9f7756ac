# ===========================================================================
# load.tcl  Kit views, corners and the previous stage
# ===========================================================================

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram7_64x256 fakeregfile_64x64}

# Partition views
set port_view [expr { [info exists ::env(PORT_VIEW)] && $::env(PORT_VIEW) ne "" ? "_$::env(PORT_VIEW)" : "" }]

# Corners
# The macros have one typical view, read into both corners.
source $platform/liberty_suppressions.tcl
set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast" }]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {L R SL} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $file ${vt}VT $kit_corner]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if { $level eq "albireo_d2d" } {
    read_liberty -corner $corner build/d2d_port/d2d_port${port_view}_$corner.lib
  }
}

# Design
if { [file extension $::env(STAGE_INPUT)] eq ".odb" } {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if { $level eq "albireo_d2d" } {
    read_lef build/d2d_port/d2d_port${port_view}.lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $level
}
set block [ord::get_db_block]

# Constraints and parasitics
# Stages read the flow's constraints, and timing reports a mode's.
if { [info exists ::env(MODE)] } {
  read_sdc flow/$level/$::env(MODE).sdc
} else {
  read_sdc flow/$level/flow.sdc

  # Fanout limit for every repair
  # Placement repair left one BUFx10 driving 132 select inputs of the retry
  # buffer's read multiplexer, which reached 0.356 ns of slew at SS once
  # routed (run E4). The limit stays out of the mode constraints, which
  # sign-off reads, because the clock trees' leaves may exceed it.
  set_max_fanout 20 [current_design]
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
