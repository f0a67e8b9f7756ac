# ===========================================================================
# report_timing.tcl  Slack by clock and worst paths of a stage
# ===========================================================================

source flow/scripts/load.tcl

estimate_parasitics -placement

# Slack by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach side {max min} {
    set worst none
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 1e6 -to [get_clocks $name]] {
      set slack [get_property $path slack]
      if { $worst eq "none" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    puts [format "slack %-9s %-4s worst %8s ps  total %9.1f ps  failing %d" $name $side $worst $total $failing]
  }
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 -fields {fanout} -digits 1
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints
