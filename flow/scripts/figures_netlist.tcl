# ===========================================================================
# figures_netlist.tcl  Netlist of a stage for development timing runs
# ===========================================================================

if { ![file isfile $::env(STAGE_INPUT)] } {
  puts "missing database $::env(STAGE_INPUT)"
  exit 1
}
read_db $::env(STAGE_INPUT)
write_verilog $::env(NETLIST)
