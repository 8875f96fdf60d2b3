name,figure,value
fdeq_lane,bench_egress_bins_per_cycle,4
fdeq_lane,bench_payload_latency_cycles,113
fdeq_lane,bench_power_from_ns,9146.5
fdeq_lane,bench_power_to_ns,15168.9
fdeq_lane,cell_area_um2,2623.82
fdeq_lane,core_area_um2,9687.3
fdeq_lane,die_area_um2,10150
fdeq_lane,excepted_endpoints,0
fdeq_lane,exceptions,8
fdeq_lane,hold_slack_ns,0.009538
fdeq_lane,period_ns,0.941
fdeq_lane,power_mw,18.0394
fdeq_lane,setup_slack_ns,0.035675
fdeq_lane,synth_cells,14198
fdeq_lane,timed_endpoints,18444
fdeq_lane,wire_length_um,135128
fdeq_slice,bench_egress_bins_per_cycle,4
fdeq_slice,bench_payload_latency_cycles,113
fdeq_slice,bench_power_from_ns,9146.5
fdeq_slice,bench_power_to_ns,15168.9
fdeq_slice,cell_area_um2,3612.44
fdeq_slice,core_area_um2,67482.3
fdeq_slice,die_area_um2,68675
fdeq_slice,excepted_endpoints,336
fdeq_slice,exceptions,16
fdeq_slice,hold_slack_ns,0.011192
fdeq_slice,max_delays_ns,5.941
fdeq_slice,period_ns,0.941
fdeq_slice,power_mw,79.7323
fdeq_slice,setup_slack_ns,0.021633
fdeq_slice,synth_cells,18065
fdeq_slice,timed_endpoints,27111
fdeq_slice,wire_length_um,339802
fdeq_slice_hdr_err_info,bench_egress_bins_per_cycle,4
fdeq_slice_hdr_err_info,bench_payload_latency_cycles,113
fdeq_slice_hdr_err_info,bench_power_from_ns,9146.5
fdeq_slice_hdr_err_info,bench_power_to_ns,15168.9
fdeq_slice_hdr_err_info,cell_area_um2,3630.84
fdeq_slice_hdr_err_info,core_area_um2,67482.3
fdeq_slice_hdr_err_info,die_area_um2,68675
fdeq_slice_hdr_err_info,excepted_endpoints,336
fdeq_slice_hdr_err_info,exceptions,16
fdeq_slice_hdr_err_info,hold_slack_ns,0.011192
fdeq_slice_hdr_err_info,max_delays_ns,5.941
fdeq_slice_hdr_err_info,period_ns,0.941
fdeq_slice_hdr_err_info,power_mw,79.7717
fdeq_slice_hdr_err_info,setup_slack_ns,0.021099
fdeq_slice_hdr_err_info,synth_cells,18334
fdeq_slice_hdr_err_info,timed_endpoints,27231
fdeq_slice_hdr_err_info,wire_length_um,342124
