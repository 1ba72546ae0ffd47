name,figure,value
ipf,bench_cycles,5534
ipf,bench_fill_to_record_cycles,6
ipf,bench_idle_end_ns,3631.9
ipf,bench_idle_start_ns,298.9
ipf,bench_lines_per_cycle,1
ipf,bench_miss_to_prefetch_cycles,9
ipf,bench_window_end_ns,5538.3
ipf,bench_window_start_ns,3263
ipf,cell_area_um2,5783.1
ipf,core_area_um2,39471.7
ipf,die_area_um2,41224.8
ipf,excepted_endpoints,0
ipf,exceptions,2
ipf,hold_slack_ns,0.007582
ipf,period_ns,1.111
ipf,power_mw,126.839
ipf,setup_slack_ns,0.02184
ipf,synth_cells,36367
ipf,timed_endpoints,33980
ipf,wire_length_um,388555
ipf_eco,bench_cycles,5540
ipf_eco,bench_fill_to_record_cycles,6
ipf_eco,bench_idle_end_ns,3635.2
ipf_eco,bench_idle_start_ns,302.2
ipf_eco,bench_lines_per_cycle,1
ipf_eco,bench_miss_to_prefetch_cycles,9
ipf_eco,bench_window_end_ns,5541.7
ipf_eco,bench_window_start_ns,3266.3
ipf_eco,cell_area_um2,5808.35
ipf_eco,core_area_um2,39471.7
ipf_eco,die_area_um2,41224.8
ipf_eco,eco_changed_pct,0.52224
ipf_eco,excepted_endpoints,0
ipf_eco,exceptions,2
ipf_eco,hold_slack_ns,0.007582
ipf_eco,period_ns,1.111
ipf_eco,power_mw,126.891
ipf_eco,setup_slack_ns,-0.000657
ipf_eco,synth_cells,36029
ipf_eco,timed_endpoints,34052
ipf_eco,wire_length_um,390386
