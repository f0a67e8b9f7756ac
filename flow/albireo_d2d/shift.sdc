# ===========================================================================
# shift.sdc  albireo_d2d scan shift mode
# ===========================================================================

set link_period 10000
set fabric_period 10000

# Shift holds the enable, every clock gate and both reset bypasses open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set test_pins_held 1
source [file join [file dirname [info script]] flow.sdc]

# In shift both clocks come from the tester and take the larger of the two
# functional setup uncertainties
set_clock_uncertainty -setup 38 [get_clocks clk_link]
