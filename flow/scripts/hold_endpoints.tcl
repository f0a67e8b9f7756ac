# ===========================================================================
# hold_endpoints.tcl  Hold slack of every endpoint near its limit, one corner
# ===========================================================================
# Reads STAGE_INPUT with the extraction in SPEF at the corners of CORNERS
# (one corner gives sign-off's choice of the port budgets' reference
# register), and writes to OUTPUT one line for each endpoint within 30 ps of
# hold: endpoint, slack in ps, startpoint. The constraints are read after
# the extraction, as the ECO and write_sdc.tcl read them.
#
#   LEVEL=d2d_port STAGE_INPUT=build/d2d_port/final.odb SPEF=build/d2d_port/final.spef \
#     CORNERS=fast OUTPUT=hold_final.txt openroad -exit flow/scripts/hold_endpoints.tcl
# ===========================================================================

source flow/scripts/load.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc flow/$level/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set out [open $::env(OUTPUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 30] {
  puts $out [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  incr count
}
close $out
if { $count == 0 } {
  error "hold_endpoints: no endpoint within 30 ps of hold"
}
puts "hold_endpoints: $count endpoints"
