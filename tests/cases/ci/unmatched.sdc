# ===========================================================================
# unmatched.sdc  Faulty constraint for the CI checks' self-test
# ===========================================================================

set_false_path -from [get_ports no_such_port]
