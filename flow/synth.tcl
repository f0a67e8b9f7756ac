# ===========================================================================
# synth.tcl  Yosys synthesis with inferred clock gates
# ===========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse pass, units kept above the size limit
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Clock gates
# The gates' SE pins are tied low here and joined to scan_en by the scan
# stage of the layout flow. Groups under eight flops keep their enable mux.
clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# OpenROAD reads no parameter values on instances, so those on the black
# boxes (the hardened partitions) are dropped from the netlist.
if { [env_var_exists_and_non_empty SYNTH_BLACKBOXES] } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "\n(\\s*$module) #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $text "\n\\1" text
  }
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
  puts -nonewline $netlist $text
  close $netlist
}
