name,figure,value
hfc_slice,bench_apb_longest_pclk,5
hfc_slice,bench_candidate_misses,19
hfc_slice,bench_cycles,10421
hfc_slice,bench_epoch_switch_offset,268
hfc_slice,bench_forest_busy_cycles,20
hfc_slice,bench_lost_descriptors,0
hfc_slice,bench_probes_ignored,2
hfc_slice,bench_promotion_drops,227
hfc_slice,bench_record_latency_port0,40
hfc_slice,bench_record_latency_port1,41
hfc_slice,bench_record_latency_port2,40
hfc_slice,bench_record_latency_port3,41
hfc_slice,bench_records_after_rewrite,110
hfc_slice,bench_records_before_rewrite,75
hfc_slice,bench_recovered_keys,3
hfc_slice,bench_score_interval_cycles,8
hfc_slice,cell_area_um2,8815.67
hfc_slice,core_area_um2,21634.9
hfc_slice,die_area_um2,21947
hfc_slice,excepted_endpoints,16
hfc_slice,exceptions,4
hfc_slice,hold_slack_ns,0.002584
hfc_slice,period_ns,0.84
hfc_slice,power_mw,71.4007
hfc_slice,setup_slack_ns,0.004349
hfc_slice,synth_cells,42655
hfc_slice,timed_endpoints,49868
hfc_slice,wire_length_um,376999
hfc_top,bench_apb_longest_pclk,5
hfc_top,bench_candidate_misses,19
hfc_top,bench_cycles,10421
hfc_top,bench_epoch_switch_offset,268
hfc_top,bench_forest_busy_cycles,20
hfc_top,bench_lost_descriptors,0
hfc_top,bench_probes_ignored,2
hfc_top,bench_promotion_drops,227
hfc_top,bench_record_latency_port0,40
hfc_top,bench_record_latency_port1,41
hfc_top,bench_record_latency_port2,40
hfc_top,bench_record_latency_port3,41
hfc_top,bench_records_after_rewrite,110
hfc_top,bench_records_before_rewrite,75
hfc_top,bench_recovered_keys,3
hfc_top,bench_score_interval_cycles,8
hfc_top,cell_area_um2,10315.5
hfc_top,core_area_um2,157293
hfc_top,die_area_um2,160752
hfc_top,excepted_endpoints,420
hfc_top,exceptions,17
hfc_top,hold_slack_ns,0.002852
hfc_top,max_delays_ns,0.84
hfc_top,period_ns,0.84
hfc_top,power_mw,376.821
hfc_top,setup_slack_ns,-0.051627
hfc_top,synth_cells,48514
hfc_top,timed_endpoints,54165
hfc_top,wire_length_um,1.03613e+06
