name,figure,value
lachute_slice,bench_keys_per_cycle,0.8304
lachute_slice,bench_keys_per_free_cycle,1
lachute_slice,cell_area_um2,1030.27
lachute_slice,core_area_um2,6279.08
lachute_slice,die_area_um2,6650.23
lachute_slice,excepted_endpoints,4
lachute_slice,exceptions,3
lachute_slice,hold_slack_ns,0.014334
lachute_slice,period_ns,0.943
lachute_slice,power_mw,60.1259
lachute_slice,setup_slack_ns,0.086348
lachute_slice,synth_cells,6788
lachute_slice,timed_endpoints,4842
lachute_slice,wire_length_um,48598.8
