name,figure,value
mau,bench_latency_cycles,7
mau,bench_vector_rate_pct,100
mau,bench_window_end_ns,10117
mau,bench_window_start_ns,8215
mau,cell_area_um2,9578.62
mau,core_area_um2,38752.5
mau,die_area_um2,39614.8
mau,excepted_endpoints,372
mau,exceptions,9
mau,hold_slack_ns,0.019931
mau,max_delays_ns,15.9259
mau,period_ns,0.9259
mau,power_mw,97.8961
mau,setup_slack_ns,0.047072
mau,synth_cells,66484
mau,timed_endpoints,29688
mau,wire_length_um,723510
mau_eco,bench_latency_cycles,7
mau_eco,bench_vector_rate_pct,100
mau_eco,bench_window_end_ns,10117
mau_eco,bench_window_start_ns,8215
mau_eco,cell_area_um2,9578.62
mau_eco,core_area_um2,38752.5
mau_eco,die_area_um2,39614.8
mau_eco,excepted_endpoints,372
mau_eco,exceptions,9
mau_eco,hold_slack_ns,0.019931
mau_eco,max_delays_ns,15.8889
mau_eco,period_ns,0.8889
mau_eco,power_mw,99.8616
mau_eco,setup_slack_ns,0.011172
mau_eco,synth_cells,66484
mau_eco,timed_endpoints,29688
mau_eco,wire_length_um,723510
mau_metal,bench_latency_cycles,7
mau_metal,bench_vector_rate_pct,100
mau_metal,bench_window_end_ns,10117
mau_metal,bench_window_start_ns,8215
mau_metal,cell_area_um2,9578.62
mau_metal,core_area_um2,38752.5
mau_metal,die_area_um2,39614.8
mau_metal,excepted_endpoints,372
mau_metal,exceptions,9
mau_metal,hold_slack_ns,0.008961
mau_metal,max_delays_ns,15.8889
mau_metal,period_ns,0.8889
mau_metal,power_mw,99.868
mau_metal,setup_slack_ns,0.003302
mau_metal,synth_cells,73551
mau_metal,timed_endpoints,29736
mau_metal,wire_length_um,725530
