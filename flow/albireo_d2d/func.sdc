# ===========================================================================
# func.sdc  albireo_d2d functional mode
# ===========================================================================

# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set test_pins_held 1
source [file join [file dirname [info script]] flow.sdc]
