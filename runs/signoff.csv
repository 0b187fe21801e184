name,figure,value
tarn_ctr,bench_core_reset_writes_error,70
tarn_ctr,bench_core_reset_writes_okay,0
tarn_ctr,bench_corrupted_end_bad,28
tarn_ctr,bench_corrupted_sent,28
tarn_ctr,bench_cut_through_cycles,21
tarn_ctr,bench_cycles,5914
tarn_ctr,bench_eb_overflow_ports,0
tarn_ctr,bench_lane_skew_blocks,1.9962
tarn_ctr,bench_oneword_forwarded,2397
tarn_ctr,bench_port_gbps,99.89
tarn_ctr,bench_share_10word_2inputs,99.96
tarn_ctr,bench_share_10word_3inputs,99.96
tarn_ctr,bench_share_10word_4inputs,99.96
tarn_ctr,bench_share_10word_5inputs,99.91
tarn_ctr,bench_share_10word_6inputs,99.96
tarn_ctr,bench_share_10word_7inputs,99.96
tarn_ctr,bench_share_10word_8inputs,99.91
tarn_ctr,bench_share_2word_5inputs,99.91
tarn_ctr,bench_vl15_idle_data_rate,100
tarn_ctr,bench_vl15_idle_vl15_left,37
tarn_ctr,bench_vl15_idle_vl15_worst_latency_ns,203.5
tarn_ctr,bench_vl15_idle_worst_latency_ns,90.9
tarn_ctr,bench_vl15_order_data_ahead,0
tarn_ctr,bench_vl15_stream_empty_blocks,8
tarn_ctr,bench_vl15_stream_share,99.93
tarn_ctr,cell_area_um2,28493.8
tarn_ctr,core_area_um2,125447
tarn_ctr,die_area_um2,126314
tarn_ctr,excepted_endpoints,264
tarn_ctr,exceptions,14
tarn_ctr,hold_slack_ns,0.00356
tarn_ctr,max_delays_ns,1
tarn_ctr,period_ns,1
tarn_ctr,power_mw,414.943
tarn_ctr,setup_slack_ns,0.038156
tarn_ctr,synth_cells,110274
tarn_ctr,timed_endpoints,161875
tarn_ctr,wire_length_um,1.99627e+06
tarn_port,bench_corrupted_end_bad,140
tarn_port,bench_corrupted_packets,140
tarn_port,bench_eb_overflows,0
tarn_port,bench_lane_skew_blocks,2
tarn_port,bench_port_egress_cycles,13.6
tarn_port,bench_port_gbps,100.4
tarn_port,bench_port_ingress_cycles,11.9
tarn_port,cell_area_um2,4927.85
tarn_port,core_area_um2,7690.37
tarn_port,die_area_um2,7890.7
tarn_port,excepted_endpoints,1272
tarn_port,exceptions,18
tarn_port,hold_slack_ns,0.009061
tarn_port,max_delays_ns,1
tarn_port,period_ns,1
tarn_port,power_mw,10.4971
tarn_port,setup_slack_ns,0.036178
tarn_port,synth_cells,21645
tarn_port,timed_endpoints,33224
tarn_port,wire_length_um,160848
