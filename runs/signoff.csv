name,figure,value
tarn_ctr,bench_core_reset_writes_error,70
tarn_ctr,bench_core_reset_writes_okay,0
tarn_ctr,bench_corrupted_end_bad,30
tarn_ctr,bench_corrupted_sent,30
tarn_ctr,bench_cut_through_cycles,21
tarn_ctr,bench_cycles,5914
tarn_ctr,bench_eb_overflow_ports,0
tarn_ctr,bench_lane_skew_blocks,1.9962
tarn_ctr,bench_oneword_forwarded,2404
tarn_ctr,bench_port_gbps,99.89
tarn_ctr,bench_vl15_idle_data_rate,100
tarn_ctr,bench_vl15_idle_vl15_left,34
tarn_ctr,bench_vl15_idle_vl15_worst_latency_ns,211.2
tarn_ctr,bench_vl15_idle_worst_latency_ns,57.6
tarn_ctr,cell_area_um2,27600.1
tarn_ctr,core_area_um2,125447
tarn_ctr,die_area_um2,126314
tarn_ctr,excepted_endpoints,264
tarn_ctr,exceptions,14
tarn_ctr,hold_slack_ns,0.004851
tarn_ctr,max_delays_ns,1
tarn_ctr,period_ns,1
tarn_ctr,power_mw,408.701
tarn_ctr,setup_slack_ns,0.032364
tarn_ctr,synth_cells,107607
tarn_ctr,timed_endpoints,160467
tarn_ctr,wire_length_um,1.85374e+06
tarn_port,bench_corrupted_end_bad,117
tarn_port,bench_corrupted_packets,117
tarn_port,bench_eb_overflows,0
tarn_port,bench_lane_skew_blocks,2
tarn_port,bench_port_egress_cycles,13.6
tarn_port,bench_port_gbps,100.4
tarn_port,bench_port_ingress_cycles,11.9
tarn_port,cell_area_um2,4731.18
tarn_port,core_area_um2,7690.37
tarn_port,die_area_um2,7890.7
tarn_port,excepted_endpoints,1272
tarn_port,exceptions,18
tarn_port,hold_slack_ns,0.007815
tarn_port,max_delays_ns,1
tarn_port,period_ns,1
tarn_port,power_mw,10.0091
tarn_port,setup_slack_ns,0.03567
tarn_port,synth_cells,20764
tarn_port,timed_endpoints,32136
tarn_port,wire_length_um,159779
