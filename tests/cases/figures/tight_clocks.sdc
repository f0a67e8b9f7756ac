# ===========================================================================
# tight_clocks.sdc  Uncertainty no layout can meet, for negative slack
# ===========================================================================

set_clock_uncertainty -setup 20000 [all_clocks]
set_clock_uncertainty -hold 20000 [all_clocks]
