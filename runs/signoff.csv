name,figure,value
brunig_lcm,bench_power_window_end_ns,9497
brunig_lcm,bench_power_window_start_ns,7099
brunig_lcm,bench_read_latency_cycles,10
brunig_lcm,bench_sustained_vectors_per_kcycle,1000
brunig_lcm,bench_virus_end_ns,9497
brunig_lcm,bench_virus_start_ns,7099
brunig_lcm,bench_workload_window_end_ns,6590
brunig_lcm,bench_workload_window_start_ns,3590
brunig_lcm,cell_area_um2,11572.2
brunig_lcm,core_area_um2,43706.5
brunig_lcm,die_area_um2,45582.2
brunig_lcm,excepted_endpoints,128
brunig_lcm,exceptions,13
brunig_lcm,hold_slack_ns,0.015822
brunig_lcm,max_delays_ns,1
brunig_lcm,period_ns,1
brunig_lcm,power_mw,72.2166
brunig_lcm,setup_slack_ns,0.187126
brunig_lcm,synth_cells,59038
brunig_lcm,timed_endpoints,86936
brunig_lcm,virus_cell_power_mw,24.6201
brunig_lcm,wire_length_um,712956
brunig_lcm_1200mhz,bench_power_window_end_ns,9064
brunig_lcm_1200mhz,bench_power_window_start_ns,7064
brunig_lcm_1200mhz,bench_read_latency_cycles,10
brunig_lcm_1200mhz,bench_sustained_vectors_per_kcycle,1000
brunig_lcm_1200mhz,bench_virus_end_ns,9064
brunig_lcm_1200mhz,bench_virus_start_ns,7064
brunig_lcm_1200mhz,bench_workload_window_end_ns,6035
brunig_lcm_1200mhz,bench_workload_window_start_ns,3533
brunig_lcm_1200mhz,cell_area_um2,11572.2
brunig_lcm_1200mhz,core_area_um2,43706.5
brunig_lcm_1200mhz,die_area_um2,45582.2
brunig_lcm_1200mhz,excepted_endpoints,128
brunig_lcm_1200mhz,exceptions,13
brunig_lcm_1200mhz,hold_slack_ns,0.015822
brunig_lcm_1200mhz,max_delays_ns,0.833
brunig_lcm_1200mhz,period_ns,0.833
brunig_lcm_1200mhz,power_mw,86.3765
brunig_lcm_1200mhz,setup_slack_ns,0.020126
brunig_lcm_1200mhz,synth_cells,59038
brunig_lcm_1200mhz,timed_endpoints,86936
brunig_lcm_1200mhz,virus_cell_power_mw,29.4895
brunig_lcm_1200mhz,wire_length_um,712956
brunig_lcm_8k,bench_power_window_end_ns,9046
brunig_lcm_8k,bench_power_window_start_ns,7046
brunig_lcm_8k,bench_read_latency_cycles,10
brunig_lcm_8k,bench_sustained_vectors_per_kcycle,1000
brunig_lcm_8k,bench_virus_end_ns,9046
brunig_lcm_8k,bench_virus_start_ns,7046
brunig_lcm_8k,bench_workload_window_end_ns,6035
brunig_lcm_8k,bench_workload_window_start_ns,3533
brunig_lcm_8k,cell_area_um2,11362.7
brunig_lcm_8k,core_area_um2,37613.1
brunig_lcm_8k,die_area_um2,39354.6
brunig_lcm_8k,excepted_endpoints,128
brunig_lcm_8k,exceptions,13
brunig_lcm_8k,hold_slack_ns,0.016326
brunig_lcm_8k,max_delays_ns,0.833
brunig_lcm_8k,period_ns,0.833
brunig_lcm_8k,power_mw,85.6262
brunig_lcm_8k,setup_slack_ns,0.01783
brunig_lcm_8k,synth_cells,57713
brunig_lcm_8k,timed_endpoints,85780
brunig_lcm_8k,virus_cell_power_mw,28.7537
brunig_lcm_8k,wire_length_um,684110
brunig_lcm_eco,bench_power_window_end_ns,9497
brunig_lcm_eco,bench_power_window_start_ns,7099
brunig_lcm_eco,bench_read_latency_cycles,10
brunig_lcm_eco,bench_sustained_vectors_per_kcycle,1000
brunig_lcm_eco,bench_virus_end_ns,9497
brunig_lcm_eco,bench_virus_start_ns,7099
brunig_lcm_eco,bench_workload_window_end_ns,6590
brunig_lcm_eco,bench_workload_window_start_ns,3590
brunig_lcm_eco,cell_area_um2,11272.1
brunig_lcm_eco,core_area_um2,43706.5
brunig_lcm_eco,die_area_um2,45582.2
brunig_lcm_eco,excepted_endpoints,128
brunig_lcm_eco,exceptions,13
brunig_lcm_eco,hold_slack_ns,0.013006
brunig_lcm_eco,max_delays_ns,1
brunig_lcm_eco,period_ns,1
brunig_lcm_eco,power_mw,68.4329
brunig_lcm_eco,setup_slack_ns,0.037438
brunig_lcm_eco,synth_cells,55767
brunig_lcm_eco,timed_endpoints,86906
brunig_lcm_eco,virus_cell_power_mw,20.8617
brunig_lcm_eco,wire_length_um,707296
