name,figure,value
flow_cache,cell_area_um2,3719.87
flow_cache,core_area_um2,9601.1
flow_cache,die_area_um2,10472.2
flow_cache,excepted_endpoints,0
flow_cache,exceptions,2
flow_cache,hold_slack_ns,0.009728
flow_cache,period_ns,0.943
flow_cache,power_mw,84.3855
flow_cache,setup_slack_ns,0.014869
flow_cache,synth_cells,19874
flow_cache,timed_endpoints,13212
flow_cache,wire_length_um,256961
hhm_top,bench_cycles,22302
hhm_top,bench_descriptors_per_cycle,1
hhm_top,bench_mirror_latency_cycles,8
hhm_top,cell_area_um2,4112.73
hhm_top,core_area_um2,98033.6
hhm_top,descriptors_per_ns,1.06045
hhm_top,die_area_um2,100926
hhm_top,excepted_endpoints,320
hhm_top,exceptions,11
hhm_top,hold_slack_ns,0.007545
hhm_top,max_delays_ns,0.943
hhm_top,period_ns,0.943
hhm_top,power_mw,697.809
hhm_top,setup_slack_ns,0.015018
hhm_top,synth_cells,16172
hhm_top,timed_endpoints,18296
hhm_top,wire_length_um,535464
hhm_top_eco,bench_cycles,22302
hhm_top_eco,bench_descriptors_per_cycle,1
hhm_top_eco,bench_mirror_latency_cycles,8
hhm_top_eco,cell_area_um2,4113.05
hhm_top_eco,core_area_um2,98033.6
hhm_top_eco,descriptors_per_ns,1.06045
hhm_top_eco,die_area_um2,100926
hhm_top_eco,excepted_endpoints,320
hhm_top_eco,exceptions,11
hhm_top_eco,hold_slack_ns,0.007545
hhm_top_eco,max_delays_ns,0.943
hhm_top_eco,period_ns,0.943
hhm_top_eco,power_mw,698.327
hhm_top_eco,setup_slack_ns,0.015018
hhm_top_eco,synth_cells,16172
hhm_top_eco,timed_endpoints,18296
hhm_top_eco,wire_length_um,535464
sketch_row,cell_area_um2,3393.23
sketch_row,core_area_um2,13814.8
sketch_row,die_area_um2,14883.3
sketch_row,excepted_endpoints,0
sketch_row,exceptions,2
sketch_row,hold_slack_ns,0.009594
sketch_row,period_ns,0.943
sketch_row,power_mw,151.237
sketch_row,setup_slack_ns,0.007381
sketch_row,synth_cells,22352
sketch_row,timed_endpoints,11268
sketch_row,wire_length_um,252955
sketch_row_eco,cell_area_um2,3443.84
sketch_row_eco,core_area_um2,13814.8
sketch_row_eco,die_area_um2,14883.3
sketch_row_eco,excepted_endpoints,0
sketch_row_eco,exceptions,2
sketch_row_eco,hold_slack_ns,0.010937
sketch_row_eco,period_ns,0.943
sketch_row_eco,power_mw,151.366
sketch_row_eco,setup_slack_ns,0.009546
sketch_row_eco,synth_cells,22494
sketch_row_eco,timed_endpoints,11268
sketch_row_eco,wire_length_um,256638
