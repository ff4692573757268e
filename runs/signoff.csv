name,figure,value
psw,bench_cycles,3508
psw,bench_idle_cycles,3000
psw,bench_idle_end_ns,2073
psw,bench_idle_start_ns,4
psw,bench_lane_throughput,0.995
psw,bench_workload_end_ns,2427
psw,bench_workload_start_ns,7
psw,cell_area_um2,13422.5
psw,core_area_um2,45349.6
psw,die_area_um2,47215.9
psw,excepted_endpoints,4
psw,exceptions,6
psw,hold_slack_ns,0.009616
psw,max_delays_ns,2.345
psw,period_ns,0.69
psw,power_mw,161.843
psw,setup_slack_ns,0.034226
psw,synth_cells,70212
psw,timed_endpoints,68942
psw,wire_length_um,791782
psw_eco,bench_cycles,3508
psw_eco,bench_idle_cycles,3000
psw_eco,bench_idle_end_ns,2073
psw_eco,bench_idle_start_ns,4
psw_eco,bench_lane_throughput,0.995
psw_eco,bench_workload_end_ns,2427
psw_eco,bench_workload_start_ns,7
psw_eco,cell_area_um2,13422.5
psw_eco,core_area_um2,45349.6
psw_eco,die_area_um2,47215.9
psw_eco,excepted_endpoints,4
psw_eco,exceptions,6
psw_eco,hold_slack_ns,0.009437
psw_eco,max_delays_ns,2.345
psw_eco,period_ns,0.69
psw_eco,power_mw,161.843
psw_eco,setup_slack_ns,0.034226
psw_eco,synth_cells,70145
psw_eco,timed_endpoints,68942
psw_eco,wire_length_um,791875
