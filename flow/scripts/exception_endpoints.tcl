# ===========================================================================
# exception_endpoints.tcl  The endpoints that each exception of a mode covers
# ===========================================================================
# Reads STAGE_INPUT with the constraints of MODE (func or shift) and, for
# each exception of the top's constraints, lists the endpoints of the paths
# it matches (a hold false path matches the endpoints of the same paths'
# setup; the configuration pins' from every start). It writes to OUTPUT one
# line per endpoint (exception, endpoint, startpoint of its worst path), and
# to the log the count of each group of endpoints, their names with every
# index replaced by *. It judges nothing: the groups are read against each
# exception's written reason.
#
#   LEVEL=albireo_d2d STAGE_INPUT=build/albireo_d2d/final.odb MODE=func \
#     CORNERS=slow OUTPUT=exceptions_func.txt openroad -exit flow/scripts/exception_endpoints.tcl
# ===========================================================================

source flow/scripts/load.tcl
if { $level ne "albireo_d2d" } {
  error "exception_endpoints: the exceptions listed are the top's"
}
set_propagated_clock [all_clocks]

set configuration_pins [get_pins {u_port*/cfg_req u_port*/cfg_keepalive[*] u_port*/cfg_replay_timeout[*]}]
set exceptions [list \
  resets      max [list -from [get_ports {rst_link_n rst_fab_n}]] \
  link_to_fab max [list -from [get_clocks clk_link] -to [get_clocks clk_fab]] \
  fab_to_link max [list -from [get_clocks clk_fab] -to [get_clocks clk_link]] \
  cfg_max     max [list -from [get_clocks clk_fab] -to $configuration_pins] \
  cfg_hold    max [list -to $configuration_pins]]

set out [open $::env(OUTPUT) w]
foreach {name delay filter} $exceptions {
  set groups [dict create]
  set count 0
  foreach path [find_timing_paths {*}$filter -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out "$name $endpoint [get_full_name [get_property $path startpoint]]"
    dict incr groups [regsub -all {\[[0-9]+\]} $endpoint {[*]}]
    incr count
  }
  if { $count == 0 } {
    error "exception_endpoints: $name covers no endpoint in mode $::env(MODE)"
  }
  puts "exception_endpoints: $::env(MODE) $name $count endpoints"
  foreach group [lsort [dict keys $groups]] {
    puts [format "  %5d  %s" [dict get $groups $group] $group]
  }
}
close $out
