name,figure,value
dbe_slice,bench_cycles_per_frame,256
dbe_slice,bench_idle_end_ns,6207
dbe_slice,bench_idle_start_ns,2207
dbe_slice,bench_workload_end_ns,11988
dbe_slice,bench_workload_start_ns,3211
dbe_slice,cell_area_um2,12276.7
dbe_slice,core_area_um2,26717.6
dbe_slice,die_area_um2,27443.3
dbe_slice,excepted_endpoints,2591
dbe_slice,exceptions,17
dbe_slice,hold_slack_ns,0.011633
dbe_slice,max_delays_ns,19.4
dbe_slice,period_ns,1
dbe_slice,power_mw,99.7095
dbe_slice,setup_slack_ns,0.12408
dbe_slice,synth_cells,72650
dbe_slice,timed_endpoints,62678
dbe_slice,wire_length_um,423730
dbe_slice-21,bench_cycles_per_frame,256
dbe_slice-21,bench_idle_end_ns,6207
dbe_slice-21,bench_idle_start_ns,2207
dbe_slice-21,bench_workload_end_ns,11988
dbe_slice-21,bench_workload_start_ns,3211
dbe_slice-21,cell_area_um2,11987.8
dbe_slice-21,core_area_um2,33504.5
dbe_slice-21,die_area_um2,34316.7
dbe_slice-21,excepted_endpoints,2244
dbe_slice-21,exceptions,17
dbe_slice-21,hold_slack_ns,0.011796
dbe_slice-21,max_delays_ns,19.4
dbe_slice-21,period_ns,1
dbe_slice-21,power_mw,122.23
dbe_slice-21,setup_slack_ns,0.025422
dbe_slice-21,synth_cells,69310
dbe_slice-21,timed_endpoints,61176
dbe_slice-21,wire_length_um,445261
dbe_slice-30,bench_cycles_per_frame,256
dbe_slice-30,bench_idle_end_ns,6207
dbe_slice-30,bench_idle_start_ns,2207
dbe_slice-30,bench_workload_end_ns,11988
dbe_slice-30,bench_workload_start_ns,3211
dbe_slice-30,cell_area_um2,12172
dbe_slice-30,core_area_um2,33504.5
dbe_slice-30,die_area_um2,34316.7
dbe_slice-30,excepted_endpoints,2244
dbe_slice-30,exceptions,17
dbe_slice-30,hold_slack_ns,0.01189
dbe_slice-30,max_delays_ns,19.4
dbe_slice-30,period_ns,1
dbe_slice-30,power_mw,123.133
dbe_slice-30,setup_slack_ns,0.112024
dbe_slice-30,synth_cells,71409
dbe_slice-30,timed_endpoints,61178
dbe_slice-30,wire_length_um,460607
dbe_slice-40,bench_cycles_per_frame,256
dbe_slice-40,bench_idle_end_ns,6207
dbe_slice-40,bench_idle_start_ns,2207
dbe_slice-40,bench_workload_end_ns,11988
dbe_slice-40,bench_workload_start_ns,3211
dbe_slice-40,cell_area_um2,12262.6
dbe_slice-40,core_area_um2,26717.6
dbe_slice-40,die_area_um2,27443.3
dbe_slice-40,excepted_endpoints,2244
dbe_slice-40,exceptions,17
dbe_slice-40,hold_slack_ns,0.010882
dbe_slice-40,max_delays_ns,19.4
dbe_slice-40,period_ns,1
dbe_slice-40,power_mw,124.537
dbe_slice-40,setup_slack_ns,0.131468
dbe_slice-40,synth_cells,71409
dbe_slice-40,timed_endpoints,61158
dbe_slice-40,wire_length_um,416417
dbe_slice-50,bench_cycles_per_frame,256
dbe_slice-50,bench_idle_end_ns,6207
dbe_slice-50,bench_idle_start_ns,2207
dbe_slice-50,bench_workload_end_ns,11988
dbe_slice-50,bench_workload_start_ns,3211
dbe_slice-50,cell_area_um2,12098.6
dbe_slice-50,core_area_um2,26717.6
dbe_slice-50,die_area_um2,27443.3
dbe_slice-50,excepted_endpoints,2250
dbe_slice-50,exceptions,17
dbe_slice-50,hold_slack_ns,0.01086
dbe_slice-50,max_delays_ns,19.4
dbe_slice-50,period_ns,1
dbe_slice-50,power_mw,99.4148
dbe_slice-50,setup_slack_ns,0.123008
dbe_slice-50,synth_cells,71031
dbe_slice-50,timed_endpoints,61298
dbe_slice-50,wire_length_um,416537
dbe_slice-51,bench_cycles_per_frame,256
dbe_slice-51,bench_idle_end_ns,6207
dbe_slice-51,bench_idle_start_ns,2207
dbe_slice-51,bench_workload_end_ns,11988
dbe_slice-51,bench_workload_start_ns,3211
dbe_slice-51,cell_area_um2,12168.8
dbe_slice-51,core_area_um2,26717.6
dbe_slice-51,die_area_um2,27443.3
dbe_slice-51,excepted_endpoints,2591
dbe_slice-51,exceptions,17
dbe_slice-51,hold_slack_ns,0.010978
dbe_slice-51,max_delays_ns,19.4
dbe_slice-51,period_ns,1
dbe_slice-51,power_mw,99.2384
dbe_slice-51,setup_slack_ns,0.124862
dbe_slice-51,synth_cells,71457
dbe_slice-51,timed_endpoints,62598
dbe_slice-51,wire_length_um,420203
dbe_slice-eco,bench_cycles_per_frame,256
dbe_slice-eco,bench_idle_end_ns,6207
dbe_slice-eco,bench_idle_start_ns,2207
dbe_slice-eco,bench_workload_end_ns,11988
dbe_slice-eco,bench_workload_start_ns,3211
dbe_slice-eco,cell_area_um2,11992.8
dbe_slice-eco,core_area_um2,33504.5
dbe_slice-eco,die_area_um2,34316.7
dbe_slice-eco,excepted_endpoints,2244
dbe_slice-eco,exceptions,17
dbe_slice-eco,hold_slack_ns,0.011643
dbe_slice-eco,max_delays_ns,19.4
dbe_slice-eco,period_ns,1
dbe_slice-eco,power_mw,121.146
dbe_slice-eco,setup_slack_ns,0.026266
dbe_slice-eco,synth_cells,69218
dbe_slice-eco,timed_endpoints,60988
dbe_slice-eco,wire_length_um,443921
dbe_slice_1100,bench_cycles_per_frame,256
dbe_slice_1100,bench_idle_end_ns,6206
dbe_slice_1100,bench_idle_start_ns,2206
dbe_slice_1100,bench_workload_end_ns,11175
dbe_slice_1100,bench_workload_start_ns,3191
dbe_slice_1100,cell_area_um2,12276.7
dbe_slice_1100,core_area_um2,26717.6
dbe_slice_1100,die_area_um2,27443.3
dbe_slice_1100,excepted_endpoints,2591
dbe_slice_1100,exceptions,17
dbe_slice_1100,hold_slack_ns,0.011633
dbe_slice_1100,max_delays_ns,19.127
dbe_slice_1100,period_ns,0.909
dbe_slice_1100,power_mw,109.246
dbe_slice_1100,setup_slack_ns,0.03308
dbe_slice_1100,synth_cells,72650
dbe_slice_1100,timed_endpoints,62678
dbe_slice_1100,wire_length_um,423730
dbe_slice_1100-30,bench_cycles_per_frame,256
dbe_slice_1100-30,bench_idle_end_ns,6206
dbe_slice_1100-30,bench_idle_start_ns,2206
dbe_slice_1100-30,bench_workload_end_ns,11175
dbe_slice_1100-30,bench_workload_start_ns,3191
dbe_slice_1100-30,cell_area_um2,12172
dbe_slice_1100-30,core_area_um2,33504.5
dbe_slice_1100-30,die_area_um2,34316.7
dbe_slice_1100-30,excepted_endpoints,2244
dbe_slice_1100-30,exceptions,17
dbe_slice_1100-30,hold_slack_ns,0.01189
dbe_slice_1100-30,max_delays_ns,19.127
dbe_slice_1100-30,period_ns,0.909
dbe_slice_1100-30,power_mw,135.021
dbe_slice_1100-30,setup_slack_ns,0.021024
dbe_slice_1100-30,synth_cells,71409
dbe_slice_1100-30,timed_endpoints,61178
dbe_slice_1100-30,wire_length_um,460607
dbe_slice_1100-40,bench_cycles_per_frame,256
dbe_slice_1100-40,bench_idle_end_ns,6206
dbe_slice_1100-40,bench_idle_start_ns,2206
dbe_slice_1100-40,bench_workload_end_ns,11175
dbe_slice_1100-40,bench_workload_start_ns,3191
dbe_slice_1100-40,cell_area_um2,12262.6
dbe_slice_1100-40,core_area_um2,26717.6
dbe_slice_1100-40,die_area_um2,27443.3
dbe_slice_1100-40,excepted_endpoints,2244
dbe_slice_1100-40,exceptions,17
dbe_slice_1100-40,hold_slack_ns,0.010882
dbe_slice_1100-40,max_delays_ns,19.127
dbe_slice_1100-40,period_ns,0.909
dbe_slice_1100-40,power_mw,136.549
dbe_slice_1100-40,setup_slack_ns,0.040468
dbe_slice_1100-40,synth_cells,71409
dbe_slice_1100-40,timed_endpoints,61158
dbe_slice_1100-40,wire_length_um,416417
dbe_slice_1100-50,bench_cycles_per_frame,256
dbe_slice_1100-50,bench_idle_end_ns,6206
dbe_slice_1100-50,bench_idle_start_ns,2206
dbe_slice_1100-50,bench_workload_end_ns,11175
dbe_slice_1100-50,bench_workload_start_ns,3191
dbe_slice_1100-50,cell_area_um2,12098.6
dbe_slice_1100-50,core_area_um2,26717.6
dbe_slice_1100-50,die_area_um2,27443.3
dbe_slice_1100-50,excepted_endpoints,2250
dbe_slice_1100-50,exceptions,17
dbe_slice_1100-50,hold_slack_ns,0.01086
dbe_slice_1100-50,max_delays_ns,19.127
dbe_slice_1100-50,period_ns,0.909
dbe_slice_1100-50,power_mw,108.929
dbe_slice_1100-50,setup_slack_ns,0.032008
dbe_slice_1100-50,synth_cells,71031
dbe_slice_1100-50,timed_endpoints,61298
dbe_slice_1100-50,wire_length_um,416537
dbe_slice_1100-51,bench_cycles_per_frame,256
dbe_slice_1100-51,bench_idle_end_ns,6206
dbe_slice_1100-51,bench_idle_start_ns,2206
dbe_slice_1100-51,bench_workload_end_ns,11175
dbe_slice_1100-51,bench_workload_start_ns,3191
dbe_slice_1100-51,cell_area_um2,12168.8
dbe_slice_1100-51,core_area_um2,26717.6
dbe_slice_1100-51,die_area_um2,27443.3
dbe_slice_1100-51,excepted_endpoints,2591
dbe_slice_1100-51,exceptions,17
dbe_slice_1100-51,hold_slack_ns,0.010978
dbe_slice_1100-51,max_delays_ns,19.127
dbe_slice_1100-51,period_ns,0.909
dbe_slice_1100-51,power_mw,108.728
dbe_slice_1100-51,setup_slack_ns,0.033862
dbe_slice_1100-51,synth_cells,71457
dbe_slice_1100-51,timed_endpoints,62598
dbe_slice_1100-51,wire_length_um,420203
