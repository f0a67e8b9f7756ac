# ===========================================================================
# clock_slew.sdc  Clock-path transition limit no tree can meet
# ===========================================================================

set_max_transition -clock_path 5 [all_clocks]
