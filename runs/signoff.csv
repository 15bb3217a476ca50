name,figure,value
lachute,bench_keys_per_cycle,0.8304
lachute,bench_keys_per_free_cycle,1
lachute,cell_area_um2,13586.3
lachute,core_area_um2,56165.1
lachute,die_area_um2,57194.1
lachute,excepted_endpoints,632
lachute,exceptions,16
lachute,hold_slack_ns,0.002161
lachute,key_rate_mpps,880.594
lachute,max_delays_ns,0.943
lachute,period_ns,0.943
lachute,power_mw,305.772
lachute,setup_slack_ns,0.002586
lachute,synth_cells,87605
lachute,timed_endpoints,68682
lachute,wire_length_um,623560
lachute_eco,bench_keys_per_cycle,0.8304
lachute_eco,bench_keys_per_free_cycle,1
lachute_eco,cell_area_um2,9109.25
lachute_eco,core_area_um2,56165.1
lachute_eco,die_area_um2,57194.1
lachute_eco,eco_cells_touched,432
lachute_eco,excepted_endpoints,632
lachute_eco,exceptions,16
lachute_eco,hold_slack_ns,0.005572
lachute_eco,key_rate_mpps,880.594
lachute_eco,max_delays_ns,0.943
lachute_eco,period_ns,0.943
lachute_eco,power_mw,300.245
lachute_eco,setup_slack_ns,0.013321
lachute_eco,synth_cells,60977
lachute_eco,timed_endpoints,43796
lachute_eco,wire_length_um,487976
lachute_slice,bench_keys_per_cycle,0.8304
lachute_slice,bench_keys_per_free_cycle,1
lachute_slice,cell_area_um2,1053.81
lachute_slice,core_area_um2,6279.08
lachute_slice,die_area_um2,6650.23
lachute_slice,excepted_endpoints,4
lachute_slice,exceptions,3
lachute_slice,hold_slack_ns,0.001409
lachute_slice,period_ns,0.943
lachute_slice,power_mw,60.1784
lachute_slice,setup_slack_ns,0.089923
lachute_slice,synth_cells,6788
lachute_slice,timed_endpoints,4842
lachute_slice,wire_length_um,49088.6
