# ===========================================================================
# shift.sdc  albireo_d2d scan shift mode
# ===========================================================================

set link_period 10000
set fabric_period 10000

# Shift holds the enable, every clock gate and both reset bypasses open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] flow.sdc]
