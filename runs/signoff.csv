name,figure,value
cli_rsrp,bench_four_neighbor_cycles,16476
cli_rsrp,bench_lanes,6
cli_rsrp,cell_area_um2,8985
cli_rsrp,core_area_um2,27106.5
cli_rsrp,die_area_um2,27822.6
cli_rsrp,excepted_endpoints,1392
cli_rsrp,exceptions,16
cli_rsrp,four_neighbor_margin_cycles,100
cli_rsrp,hold_slack_ns,0.006956
cli_rsrp,max_delays_ns,1
cli_rsrp,period_ns,1.01725
cli_rsrp,power_mw,57.1124
cli_rsrp,setup_slack_ns,0.028363
cli_rsrp,synth_cells,55959
cli_rsrp,timed_endpoints,36370
cli_rsrp,wire_length_um,398511
cli_rsrp_eco,bench_four_neighbor_cycles,16476
cli_rsrp_eco,bench_lanes,6
cli_rsrp_eco,cell_area_um2,9040.72
cli_rsrp_eco,core_area_um2,27106.5
cli_rsrp_eco,die_area_um2,27822.6
cli_rsrp_eco,excepted_endpoints,1392
cli_rsrp_eco,exceptions,16
cli_rsrp_eco,four_neighbor_margin_cycles,100
cli_rsrp_eco,hold_slack_ns,0.007369
cli_rsrp_eco,max_delays_ns,1
cli_rsrp_eco,period_ns,1.01725
cli_rsrp_eco,power_mw,57.1956
cli_rsrp_eco,setup_slack_ns,0.044575
cli_rsrp_eco,synth_cells,55927
cli_rsrp_eco,timed_endpoints,36370
cli_rsrp_eco,wire_length_um,392539
