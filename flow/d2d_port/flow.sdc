# ===========================================================================
# flow.sdc  d2d_port constraints, scan pins free
# ===========================================================================

# ---------------------------------------------------------------------------
# clk_link
# ---------------------------------------------------------------------------
if { ![info exists link_period] } {
  set link_period 941
}
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup 28 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, and kit cells are up to 1.46 times
# slower at SS than at TT, so their arcs are derated well past 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

# ---------------------------------------------------------------------------
# PHY interface
# ---------------------------------------------------------------------------
# Inputs may change 25 ps ahead of the mean clock arrival. In the top's
# flat timing the partitions' input registers missed hold by up to 21.5 ps
# at SS and 18.3 ps at FF (runs E4 and T21), which the partition's own
# views do not show (Albireo-D2D Specification, section 6).
set hold_margin 25
set_input_delay {*}$link_arrival -max 436 [get_ports {phy_rx_data[*] phy_rx_valid phy_rx_sof}]
set_input_delay {*}$link_arrival -min -$hold_margin [get_ports {phy_rx_data[*] phy_rx_valid phy_rx_sof}]
set_output_delay {*}$link_arrival -max 436 [get_ports {phy_tx_data[*] phy_tx_valid phy_tx_sof}]
set_output_delay {*}$link_arrival -min 0 [get_ports {phy_tx_data[*] phy_tx_valid phy_tx_sof}]

# ---------------------------------------------------------------------------
# Fabric interface
# ---------------------------------------------------------------------------
set fabric_inputs [get_ports {fab_tx_data[*] fab_tx_valid fab_tx_vc[*] fab_tx_last fab_rx_ready[*]}]
set fabric_outputs [get_ports {fab_tx_ready[*] fab_rx_data[*] fab_rx_valid fab_rx_vc[*] fab_rx_last fab_rx_abort}]
set_input_delay {*}$link_arrival -max 530 $fabric_inputs
set_input_delay {*}$link_arrival -min -$hold_margin $fabric_inputs
set_output_delay {*}$link_arrival -max 530 $fabric_outputs
set_output_delay {*}$link_arrival -min 0 $fabric_outputs

# ---------------------------------------------------------------------------
# Power control and status
# ---------------------------------------------------------------------------
set control_inputs [get_ports {rst_n pwr_state[*] pwr_epoch[*]}]
set status_outputs [get_ports {cfg_ack sts_* bist_done bist_pass}]
set_input_delay {*}$link_arrival -max 470 $control_inputs
set_input_delay {*}$link_arrival -min 0 $control_inputs
set_output_delay {*}$link_arrival -max 470 $status_outputs
set_output_delay {*}$link_arrival -min 0 $status_outputs

# cfg_req comes from the fabric clock domain into a synchronizer, and the
# configuration words are held while it toggles. Each is bounded to half a
# link cycle and has no hold check.
set configuration_inputs [get_ports {cfg_req cfg_keepalive[*] cfg_replay_timeout[*]}]
set_max_delay 470 -ignore_clock_latency -from $configuration_inputs
set_false_path -hold -from $configuration_inputs

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------
# scan_en and test_mode hold still in functional operation and shift runs at
# 10 ns, so their own budget is zero. This leaves their fanout trees the
# whole link cycle while the flow times them with the functional clock.
set_input_delay {*}$link_arrival -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$link_arrival -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$link_arrival -max 436 [get_ports {scan_in[*]}]
# The scan inputs take the data inputs' hold margin: at the top they reach
# the first chain flop through the top's port buffer at the top's mean
# clock arrival, later than the partition's views assume, as the data
# inputs do.
set_input_delay {*}$link_arrival -min -$hold_margin [get_ports {scan_in[*]}]
set_output_delay {*}$link_arrival -max 436 [get_ports {scan_out[*]}]
set_output_delay {*}$link_arrival -min 0 [get_ports {scan_out[*]}]
