# ===========================================================================
# unclocked.sdc  Faulty constraint for the CI checks' self-test
# ===========================================================================

# Every register loses its clock
set_disable_timing [get_ports clk_link]
