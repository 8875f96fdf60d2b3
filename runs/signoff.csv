name,figure,value
fdeq_lane,bench_egress_bins_per_cycle,4
fdeq_lane,bench_payload_latency_cycles,113
fdeq_lane,bench_power_from_ns,9146.5
fdeq_lane,bench_power_to_ns,15168.9
fdeq_lane,cell_area_um2,2734.26
fdeq_lane,core_area_um2,9687.3
fdeq_lane,die_area_um2,10150
fdeq_lane,excepted_endpoints,0
fdeq_lane,exceptions,8
fdeq_lane,hold_slack_ns,0.00927
fdeq_lane,period_ns,0.941
fdeq_lane,power_mw,18.3801
fdeq_lane,setup_slack_ns,0.102404
fdeq_lane,synth_cells,15189
fdeq_lane,timed_endpoints,18444
fdeq_lane,wire_length_um,137374
fdeq_lane_1250,bench_egress_bins_per_cycle,4
fdeq_lane_1250,bench_payload_latency_cycles,113
fdeq_lane_1250,bench_power_from_ns,9144
fdeq_lane_1250,bench_power_to_ns,14264
fdeq_lane_1250,cell_area_um2,2734.26
fdeq_lane_1250,core_area_um2,9687.3
fdeq_lane_1250,die_area_um2,10150
fdeq_lane_1250,excepted_endpoints,0
fdeq_lane_1250,exceptions,8
fdeq_lane_1250,hold_slack_ns,0.00927
fdeq_lane_1250,period_ns,0.8
fdeq_lane_1250,power_mw,21.5183
fdeq_lane_1250,setup_slack_ns,0.032106
fdeq_lane_1250,synth_cells,15189
fdeq_lane_1250,timed_endpoints,18444
fdeq_lane_1250,wire_length_um,137374
fdeq_slice,bench_egress_bins_per_cycle,4
fdeq_slice,bench_payload_latency_cycles,113
fdeq_slice,bench_power_from_ns,9146.5
fdeq_slice,bench_power_to_ns,15168.9
fdeq_slice,cell_area_um2,3822.85
fdeq_slice,core_area_um2,59005.3
fdeq_slice,die_area_um2,60140
fdeq_slice,excepted_endpoints,416
fdeq_slice,exceptions,18
fdeq_slice,hold_slack_ns,0.01091
fdeq_slice,max_delays_ns,5.941
fdeq_slice,period_ns,0.941
fdeq_slice,power_mw,81.2083
fdeq_slice,setup_slack_ns,0.075977
fdeq_slice,synth_cells,19140
fdeq_slice,timed_endpoints,27139
fdeq_slice,wire_length_um,334791
fdeq_slice_1250,bench_egress_bins_per_cycle,4
fdeq_slice_1250,bench_payload_latency_cycles,113
fdeq_slice_1250,bench_power_from_ns,9144
fdeq_slice_1250,bench_power_to_ns,14264
fdeq_slice_1250,cell_area_um2,3822.85
fdeq_slice_1250,core_area_um2,59005.3
fdeq_slice_1250,die_area_um2,60140
fdeq_slice_1250,excepted_endpoints,416
fdeq_slice_1250,exceptions,18
fdeq_slice_1250,hold_slack_ns,0.01091
fdeq_slice_1250,max_delays_ns,5.8
fdeq_slice_1250,period_ns,0.8
fdeq_slice_1250,power_mw,95.0019
fdeq_slice_1250,setup_slack_ns,0.022457
fdeq_slice_1250,synth_cells,19140
fdeq_slice_1250,timed_endpoints,27139
fdeq_slice_1250,wire_length_um,334791
