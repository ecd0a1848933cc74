name,figure,value
molonglo,bench_lane_cycles_per_block,16
molonglo,bench_lane_cycles_per_block_width8,16
molonglo,bench_lanes,6
molonglo,bench_latency_cycles,39
molonglo,bench_latency_spread,0
molonglo,bench_stall_in_ready_fall_width512,1131
molonglo,bench_stall_in_ready_fall_width8,682
molonglo,cell_area_um2,7553.55
molonglo,core_area_um2,19659
molonglo,die_area_um2,20961.6
molonglo,excepted_endpoints,392
molonglo,exceptions,32
molonglo,hold_slack_ns,0.009026
molonglo,max_delays_ns,11.176
molonglo,period_ns,1.176
molonglo,power_mw,57.7666
molonglo,setup_slack_ns,0.036019
molonglo,synth_cells,50774
molonglo,timed_endpoints,34490
molonglo,wire_length_um,292839
molonglo_1ghz,bench_lane_cycles_per_block,16
molonglo_1ghz,bench_lane_cycles_per_block_width8,16
molonglo_1ghz,bench_lanes,6
molonglo_1ghz,bench_latency_cycles,39
molonglo_1ghz,bench_latency_spread,0
molonglo_1ghz,bench_stall_in_ready_fall_width512,1131
molonglo_1ghz,bench_stall_in_ready_fall_width8,682
molonglo_1ghz,cell_area_um2,7602.43
molonglo_1ghz,core_area_um2,19659
molonglo_1ghz,die_area_um2,20961.6
molonglo_1ghz,excepted_endpoints,392
molonglo_1ghz,exceptions,32
molonglo_1ghz,hold_slack_ns,0.007729
molonglo_1ghz,max_delays_ns,11
molonglo_1ghz,period_ns,1
molonglo_1ghz,power_mw,67.9534
molonglo_1ghz,setup_slack_ns,0.027401
molonglo_1ghz,synth_cells,50774
molonglo_1ghz,throughput_gb_s,12
molonglo_1ghz,timed_endpoints,34490
molonglo_1ghz,wire_length_um,293864
molonglo_1ghz_eco,bench_lane_cycles_per_block,16
molonglo_1ghz_eco,bench_lane_cycles_per_block_width8,16
molonglo_1ghz_eco,bench_lanes,6
molonglo_1ghz_eco,bench_latency_cycles,39
molonglo_1ghz_eco,bench_latency_spread,0
molonglo_1ghz_eco,bench_stall_in_ready_fall_width512,1131
molonglo_1ghz_eco,bench_stall_in_ready_fall_width8,682
molonglo_1ghz_eco,cell_area_um2,7711.26
molonglo_1ghz_eco,core_area_um2,19659
molonglo_1ghz_eco,die_area_um2,20961.6
molonglo_1ghz_eco,excepted_endpoints,814
molonglo_1ghz_eco,exceptions,44
molonglo_1ghz_eco,hold_slack_ns,0.009813
molonglo_1ghz_eco,max_delays_ns,11
molonglo_1ghz_eco,period_ns,1
molonglo_1ghz_eco,power_mw,67.9986
molonglo_1ghz_eco,setup_slack_ns,0.031233
molonglo_1ghz_eco,synth_cells,58255
molonglo_1ghz_eco,throughput_gb_s,12
molonglo_1ghz_eco,timed_endpoints,35134
molonglo_1ghz_eco,wire_length_um,301988
molonglo_eco,bench_lane_cycles_per_block,16
molonglo_eco,bench_lane_cycles_per_block_width8,16
molonglo_eco,bench_lanes,6
molonglo_eco,bench_latency_cycles,39
molonglo_eco,bench_latency_spread,0
molonglo_eco,bench_stall_in_ready_fall_width512,1131
molonglo_eco,bench_stall_in_ready_fall_width8,682
molonglo_eco,cell_area_um2,7662.77
molonglo_eco,core_area_um2,19659
molonglo_eco,die_area_um2,20961.6
molonglo_eco,excepted_endpoints,814
molonglo_eco,exceptions,44
molonglo_eco,hold_slack_ns,0.009098
molonglo_eco,max_delays_ns,12.176
molonglo_eco,period_ns,1.176
molonglo_eco,power_mw,57.8117
molonglo_eco,setup_slack_ns,0.031334
molonglo_eco,synth_cells,58255
molonglo_eco,timed_endpoints,35134
molonglo_eco,wire_length_um,302696
