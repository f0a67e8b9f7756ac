# ===========================================================================
# power_netlist.tcl  Netlist of a database for gate-level simulation
# ===========================================================================

read_db $::env(POWER_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
