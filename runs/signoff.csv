name,figure,value
psw,bench_cycles,3508
psw,bench_idle_cycles,3000
psw,bench_idle_end_ns,2073
psw,bench_idle_start_ns,4
psw,bench_lane_throughput,0.995
psw,bench_workload_end_ns,2427
psw,bench_workload_start_ns,7
psw,cell_area_um2,13747
psw,core_area_um2,45349.6
psw,die_area_um2,47215.9
psw,excepted_endpoints,4
psw,exceptions,6
psw,hold_slack_ns,0.007634
psw,max_delays_ns,2.345
psw,period_ns,0.69
psw,power_mw,162.848
psw,setup_slack_ns,0.063343
psw,synth_cells,71577
psw,timed_endpoints,68942
psw,wire_length_um,808867
psw_1600,bench_cycles,3508
psw_1600,bench_idle_cycles,3000
psw_1600,bench_idle_end_ns,1881
psw_1600,bench_idle_start_ns,3
psw_1600,bench_lane_throughput,0.995
psw_1600,bench_workload_end_ns,2201
psw_1600,bench_workload_start_ns,6
psw_1600,cell_area_um2,13747
psw_1600,core_area_um2,45349.6
psw_1600,die_area_um2,47215.9
psw_1600,excepted_endpoints,4
psw_1600,exceptions,6
psw_1600,hold_slack_ns,0.007634
psw_1600,max_delays_ns,2.3125
psw_1600,period_ns,0.625
psw_1600,power_mw,171.64
psw_1600,setup_slack_ns,0.015987
psw_1600,synth_cells,71577
psw_1600,timed_endpoints,68942
psw_1600,wire_length_um,808867
