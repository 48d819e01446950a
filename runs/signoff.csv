name,figure,value
flow_cache,cell_area_um2,3590.89
flow_cache,core_area_um2,9601.1
flow_cache,die_area_um2,10472.2
flow_cache,excepted_endpoints,0
flow_cache,exceptions,2
flow_cache,hold_slack_ns,0.008055
flow_cache,period_ns,0.943
flow_cache,power_mw,86.3105
flow_cache,setup_slack_ns,0.015698
flow_cache,synth_cells,19778
flow_cache,timed_endpoints,12986
flow_cache,wire_length_um,247928
sketch_row,cell_area_um2,3510
sketch_row,core_area_um2,13814.8
sketch_row,die_area_um2,14883.3
sketch_row,excepted_endpoints,0
sketch_row,exceptions,2
sketch_row,hold_slack_ns,0.00726
sketch_row,period_ns,0.943
sketch_row,power_mw,154.666
sketch_row,setup_slack_ns,0.008075
sketch_row,synth_cells,20950
sketch_row,timed_endpoints,11312
sketch_row,wire_length_um,247024
