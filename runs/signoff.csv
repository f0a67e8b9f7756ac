name,figure,value
albireo_d2d,bench_port_gbps,272.05
albireo_d2d,bench_replay_latency_cycles,8
albireo_d2d,bench_rx_latency_cycles,4
albireo_d2d,cell_area_um2,2779.41
albireo_d2d,core_area_um2,130782
albireo_d2d,die_area_um2,132929
albireo_d2d,excepted_endpoints,3442
albireo_d2d,exceptions,12
albireo_d2d,hold_slack_ns,0.007273
albireo_d2d,max_delays_ns,1.411
albireo_d2d,period_ns,0.941
albireo_d2d,power_mw,280.135
albireo_d2d,setup_slack_ns,0.01297
albireo_d2d,synth_cells,7375
albireo_d2d,timed_endpoints,31030
albireo_d2d,wire_length_um,702164
d2d_port,bench_port_gbps,272.05
d2d_port,bench_replay_latency_cycles,8
d2d_port,bench_rx_latency_cycles,4
d2d_port,cell_area_um2,4126.94
d2d_port,core_area_um2,16460.2
d2d_port,die_area_um2,17029.4
d2d_port,excepted_endpoints,100
d2d_port,exceptions,6
d2d_port,hold_slack_ns,0.001918
d2d_port,max_delays_ns,0.47
d2d_port,period_ns,0.941
d2d_port,power_mw,79.6912
d2d_port,setup_slack_ns,0.006594
d2d_port,synth_cells,21562
d2d_port,timed_endpoints,22560
d2d_port,wire_length_um,328395
