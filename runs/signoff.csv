name,figure,value
hfc_slice,bench_apb_longest_pclk,5
hfc_slice,bench_candidate_misses,20
hfc_slice,bench_cycles,10421
hfc_slice,bench_epoch_switch_offset,268
hfc_slice,bench_lost_descriptors,0
hfc_slice,bench_probes_ignored,2
hfc_slice,bench_promotion_drops,241
hfc_slice,bench_record_latency_port0,40
hfc_slice,bench_record_latency_port1,41
hfc_slice,bench_record_latency_port2,40
hfc_slice,bench_record_latency_port3,41
hfc_slice,bench_records_after_rewrite,116
hfc_slice,bench_records_before_rewrite,75
hfc_slice,bench_recovered_keys,3
hfc_slice,bench_score_interval_cycles,8
hfc_slice,cell_area_um2,7188.83
hfc_slice,core_area_um2,17835.7
hfc_slice,die_area_um2,18121.9
hfc_slice,excepted_endpoints,16
hfc_slice,exceptions,4
hfc_slice,hold_slack_ns,0.00399
hfc_slice,period_ns,0.84
hfc_slice,power_mw,57.0821
hfc_slice,setup_slack_ns,0.002276
hfc_slice,synth_cells,34430
hfc_slice,timed_endpoints,41123
hfc_slice,wire_length_um,302715
hfc_top,bench_apb_longest_pclk,5
hfc_top,bench_candidate_misses,20
hfc_top,bench_cycles,10421
hfc_top,bench_epoch_switch_offset,268
hfc_top,bench_lost_descriptors,0
hfc_top,bench_probes_ignored,2
hfc_top,bench_promotion_drops,241
hfc_top,bench_record_latency_port0,40
hfc_top,bench_record_latency_port1,41
hfc_top,bench_record_latency_port2,40
hfc_top,bench_record_latency_port3,41
hfc_top,bench_records_after_rewrite,116
hfc_top,bench_records_before_rewrite,75
hfc_top,bench_recovered_keys,3
hfc_top,bench_score_interval_cycles,8
hfc_top,cell_area_um2,9970.49
hfc_top,core_area_um2,137710
hfc_top,die_area_um2,140948
hfc_top,excepted_endpoints,420
hfc_top,exceptions,17
hfc_top,hold_slack_ns,0.004411
hfc_top,max_delays_ns,0.84
hfc_top,period_ns,0.84
hfc_top,power_mw,318.85
hfc_top,setup_slack_ns,0.006182
hfc_top,synth_cells,48514
hfc_top,timed_endpoints,54165
hfc_top,wire_length_um,964832
