# ===========================================================================
# shift.sdc  d2d_port scan shift mode
# ===========================================================================

set link_period 10000

# Shift holds the enable and every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] flow.sdc]
