name,figure,value
molonglo,bench_cycles_per_block,2
molonglo,bench_lanes,8
molonglo,bench_latency_cycles,39
molonglo,bench_latency_spread,0
molonglo,bench_stall_in_ready_fall_width512,619
molonglo,bench_stall_in_ready_fall_width8,515
molonglo,cell_area_um2,9370.95
molonglo,core_area_um2,21812.6
molonglo,die_area_um2,23188
molonglo,excepted_endpoints,347
molonglo,exceptions,32
molonglo,hold_slack_ns,0.001661
molonglo,lane_cycles_per_block,16
molonglo,max_delays_ns,11.176
molonglo,period_ns,1.176
molonglo,power_mw,63.2938
molonglo,setup_slack_ns,0.016576
molonglo,synth_cells,59144
molonglo,timed_endpoints,41680
molonglo,wire_length_um,297123
