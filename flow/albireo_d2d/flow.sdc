# ===========================================================================
# flow.sdc  albireo_d2d constraints, scan pins free
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
if { ![info exists link_period] } {
  set link_period 941
  set fabric_period 1250
}
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 28 [get_clocks clk_link]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_link clk_fab}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# Timing views are written without the driver, because the view would
# otherwise count it into every arc.
if { ![info exists ::timing_view] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set link_arrival [at_mean_arrival clk_link]
set fabric_arrival [at_mean_arrival clk_fab]

# ---------------------------------------------------------------------------
# PHY interfaces (clk_link)
# ---------------------------------------------------------------------------
set phy_inputs [get_ports {phy*_rx_*}]
set phy_outputs [get_ports {phy*_tx_*}]
set_input_delay {*}$link_arrival -max 376 $phy_inputs
set_input_delay {*}$link_arrival -min 0 $phy_inputs
set_output_delay {*}$link_arrival -max 376 $phy_outputs
set_output_delay {*}$link_arrival -min 0 $phy_outputs

# ---------------------------------------------------------------------------
# Fabric flit interfaces (clk_link)
# ---------------------------------------------------------------------------
set fabric_inputs [get_ports {fab*_tx_data[*] fab*_tx_valid fab*_tx_vc[*] fab*_tx_last fab*_rx_ready[*]}]
set fabric_outputs [get_ports {fab*_tx_ready[*] fab*_rx_data[*] fab*_rx_valid fab*_rx_vc[*] fab*_rx_last fab*_rx_abort}]
set_input_delay {*}$link_arrival -max 470 $fabric_inputs
set_input_delay {*}$link_arrival -min 0 $fabric_inputs
set_output_delay {*}$link_arrival -max 470 $fabric_outputs
set_output_delay {*}$link_arrival -min 0 $fabric_outputs

# ---------------------------------------------------------------------------
# Mesh bus (clk_fab)
# ---------------------------------------------------------------------------
set_input_delay {*}$fabric_arrival -max 560 [get_ports {mesh_in[*]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {mesh_in[*]}]
set_output_delay {*}$fabric_arrival -max 560 [get_ports {mesh_out[*]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {mesh_out[*]}]

# ---------------------------------------------------------------------------
# AHB-Lite subordinate (clk_fab)
# ---------------------------------------------------------------------------
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_arrival -max 680 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 680 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously. In functional operation each
# reaches only reset synchronizers: rst_link_n those on clk_link and the one
# on clk_fab that fabric-side power control reads, rst_fab_n those on
# clk_fab and the one on clk_link that link-side power control reads. In
# test mode the synchronizers are bypassed and the ports reach the
# registers' reset logic directly, but both stay deasserted while scan
# shifts (Albireo-D2D Integration Notes, section 8.1). Each is therefore
# bounded to a link cycle without a hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_link_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_link_n rst_fab_n}]

# ---------------------------------------------------------------------------
# Crossings between clk_link and clk_fab
# ---------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends in a synchronizer or in
# held data behind one, so each direction is bounded to one link cycle,
# which keeps the bits of a Gray count within one period of their source.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_link]

# The configuration handshake enters each partition unclocked, and the
# partition bounds it to half a link cycle inside. The top keeps the other
# half from its fabric-side registers to the partition pins.
set configuration_pins [get_pins {u_port*/cfg_req u_port*/cfg_keepalive[*] u_port*/cfg_replay_timeout[*]}]
set_max_delay 470 -ignore_clock_latency -from [get_clocks clk_fab] -to $configuration_pins
set_false_path -hold -to $configuration_pins

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------
# scan_en and test_mode hold still in functional operation and shift runs at
# 10 ns, so their own budget is zero. This leaves their fanout trees the
# whole link cycle while the flow times them with the functional clock.
set_input_delay {*}$link_arrival -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$link_arrival -min 0 [get_ports {scan_en test_mode}]

# The layout flow leaves both free so that shift paths get hold repair. The
# partitions' timing views ask almost the whole link cycle for their scan_en
# trees, which no top-level wire can meet at 941 ps. Both pins change only
# between shift cycles at 10 ns, so the flow bounds them by that period. The
# modes of sign-off hold them by case analysis and leave this out.
if { ![info exists test_pins_held] } {
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# Each chain keeps to one clock, and the scan ports count from that clock's
# registers. Bits 0 to 47 are the partitions' chains (clk_link). The top's
# own eight chains are shared by domain in proportion to their flops, the
# larger first (flow/scripts/chains.tcl): 48 to 54 on clk_fab and 55 on
# clk_link. Counted from clk_link, the clk_fab chains' inputs took the link
# registers' 720 ps of latency into the crossing bound (-442 ps at the tree).
set fabric_chains {}
for { set bit 48 } { $bit < 55 } { incr bit } {
  lappend fabric_chains $bit
}
set link_chains {55}
for { set bit 0 } { $bit < 48 } { incr bit } {
  lappend link_chains $bit
}
foreach {arrival bits} [list $link_arrival $link_chains $fabric_arrival $fabric_chains] {
  set inputs [get_ports [lmap bit $bits { format "scan_in\[%d\]" $bit }]]
  set outputs [get_ports [lmap bit $bits { format "scan_out\[%d\]" $bit }]]
  set_input_delay {*}$arrival -max 376 $inputs
  set_input_delay {*}$arrival -min 0 $inputs
  set_output_delay {*}$arrival -max 376 $outputs
  set_output_delay {*}$arrival -min 0 $outputs
}
