name,figure,value
rast_part-eco,bench_cycles,45365
rast_part-eco,bench_frame_latency_cycles,7
rast_part-eco,bench_lane_step_pct,99.3
rast_part-eco,bench_single_port_samples,95
rast_part-eco,bench_window_end_ns,453554
rast_part-eco,bench_window_start_ns,10634
rast_part-eco,cell_area_um2,300844
rast_part-eco,core_area_um2,2.54769e+06
rast_part-eco,die_area_um2,2.61875e+06
rast_part-eco,excepted_endpoints,0
rast_part-eco,exceptions,1
rast_part-eco,hold_slack_ns,0.046066
rast_part-eco,period_ns,10
rast_part-eco,power_mw,14.4968
rast_part-eco,setup_slack_ns,0.34802
rast_part-eco,synth_cells,12884
rast_part-eco,timed_endpoints,13464
rast_part-eco,wire_length_um,1.07667e+06
rast_top,bench_cycles,45365
rast_top,bench_frame_latency_cycles,7
rast_top,bench_lane_step_pct,99.3
rast_top,bench_single_port_samples,95
rast_top,bench_window_end_ns,453554
rast_top,bench_window_start_ns,10634
rast_top,cell_area_um2,763017
rast_top,core_area_um2,1.63611e+07
rast_top,die_area_um2,1.6549e+07
rast_top,excepted_endpoints,7093
rast_top,exceptions,13
rast_top,hold_slack_ns,0.061404
rast_top,max_delays_ns,15
rast_top,period_ns,10
rast_top,power_mw,96.3097
rast_top,setup_slack_ns,0.266234
rast_top,synth_cells,22544
rast_top,timed_endpoints,42673
rast_top,wire_length_um,3.62634e+06
