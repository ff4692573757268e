name,figure,value
psw,bench_cycles,3511
psw,bench_idle_cycles,3000
psw,bench_idle_end_ns,2073
psw,bench_idle_start_ns,4
psw,bench_lane_throughput,0.97
psw,bench_workload_end_ns,2429
psw,bench_workload_start_ns,7
psw,cell_area_um2,14892.4
psw,core_area_um2,45349.6
psw,die_area_um2,47215.9
psw,excepted_endpoints,4
psw,exceptions,6
psw,hold_slack_ns,0.007164
psw,max_delays_ns,2.345
psw,period_ns,0.69
psw,power_mw,161.262
psw,setup_slack_ns,0.067119
psw,synth_cells,79149
psw,timed_endpoints,74942
psw,wire_length_um,904173
psw_1600,bench_cycles,3511
psw_1600,bench_idle_cycles,3000
psw_1600,bench_idle_end_ns,1881
psw_1600,bench_idle_start_ns,3
psw_1600,bench_lane_throughput,0.97
psw_1600,bench_workload_end_ns,2203
psw_1600,bench_workload_start_ns,6
psw_1600,cell_area_um2,14892.4
psw_1600,core_area_um2,45349.6
psw_1600,die_area_um2,47215.9
psw_1600,excepted_endpoints,4
psw_1600,exceptions,6
psw_1600,hold_slack_ns,0.007164
psw_1600,max_delays_ns,2.3125
psw_1600,period_ns,0.625
psw_1600,power_mw,169.889
psw_1600,setup_slack_ns,0.002119
psw_1600,synth_cells,79149
psw_1600,timed_endpoints,74942
psw_1600,wire_length_um,904173
