name,figure,value
ipf,bench_cycles,5536
ipf,bench_fill_to_record_cycles,6
ipf,bench_idle_end_ns,3631.9
ipf,bench_idle_start_ns,298.9
ipf,bench_lines_per_cycle,0.999
ipf,bench_miss_to_prefetch_cycles,9
ipf,bench_window_end_ns,5538.3
ipf,bench_window_start_ns,3263
ipf,cell_area_um2,5704.29
ipf,core_area_um2,39471.7
ipf,die_area_um2,41224.8
ipf,excepted_endpoints,0
ipf,exceptions,2
ipf,hold_slack_ns,0.008034
ipf,period_ns,1.111
ipf,power_mw,126.68
ipf,setup_slack_ns,0.007971
ipf,synth_cells,35931
ipf,timed_endpoints,33678
ipf,wire_length_um,382213
ipf_eco,bench_cycles,5542
ipf_eco,bench_fill_to_record_cycles,6
ipf_eco,bench_idle_end_ns,3635.2
ipf_eco,bench_idle_start_ns,302.2
ipf_eco,bench_lines_per_cycle,0.999
ipf_eco,bench_miss_to_prefetch_cycles,9
ipf_eco,bench_window_end_ns,5541.7
ipf_eco,bench_window_start_ns,3266.3
ipf_eco,cell_area_um2,5728.73
ipf_eco,core_area_um2,39471.7
ipf_eco,die_area_um2,41224.8
ipf_eco,eco_changed_pct,0.509418
ipf_eco,excepted_endpoints,0
ipf_eco,exceptions,2
ipf_eco,hold_slack_ns,0.008018
ipf_eco,period_ns,1.111
ipf_eco,power_mw,126.725
ipf_eco,setup_slack_ns,0.007971
ipf_eco,synth_cells,35875
ipf_eco,timed_endpoints,33750
ipf_eco,wire_length_um,384100
