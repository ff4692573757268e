name,figure,value
psw,bench_cycles,3508
psw,bench_idle_cycles,3000
psw,bench_idle_end_ns,2073
psw,bench_idle_start_ns,4
psw,bench_lane_throughput,0.995
psw,bench_workload_end_ns,2427
psw,bench_workload_start_ns,7
psw,cell_area_um2,13343.1
psw,core_area_um2,45349.6
psw,die_area_um2,47215.9
psw,excepted_endpoints,4
psw,exceptions,6
psw,hold_slack_ns,0.009389
psw,max_delays_ns,2.345
psw,period_ns,0.69
psw,power_mw,161.198
psw,setup_slack_ns,0.038083
psw,synth_cells,70212
psw,timed_endpoints,68942
psw,wire_length_um,790525
