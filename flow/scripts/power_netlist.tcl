# ===========================================================================
# power_netlist.tcl  Netlist of a database for gate-level simulation
# ===========================================================================

read_db $::env(POWER_DB)

# The tree builder names its buffers and nets after gated clock nets, with
# an escaped '/' inside one name (clkbuf_0_u_rx_buf\/_4038_). SAIF can name
# no such instance, so its pins got no activity (623 pins on run E3). In this
# copy of the database the escaped '/' becomes '_', and power.py renames the
# copy of the SPEF alike.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { [string first "\\/" $name] >= 0 } {
    $object rename [string map {"\\/" "_"} $name]
    incr renamed
  }
}
puts "names with an escaped '/' renamed: $renamed"
write_db $::env(POWER_DB)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
