name,figure,value
tarn_ctr,bench_corrupted_end_bad,34
tarn_ctr,bench_corrupted_sent,34
tarn_ctr,bench_cut_through_cycles,21
tarn_ctr,bench_cycles,5914
tarn_ctr,bench_eb_overflow_ports,0
tarn_ctr,bench_lane_skew_blocks,1.9962
tarn_ctr,bench_port_gbps,99.89
tarn_ctr,cell_area_um2,27457.6
tarn_ctr,core_area_um2,125447
tarn_ctr,die_area_um2,126314
tarn_ctr,excepted_endpoints,262
tarn_ctr,exceptions,14
tarn_ctr,hold_slack_ns,0.004933
tarn_ctr,max_delays_ns,1
tarn_ctr,period_ns,1
tarn_ctr,power_mw,410.278
tarn_ctr,setup_slack_ns,0.023637
tarn_ctr,synth_cells,105401
tarn_ctr,timed_endpoints,159203
tarn_ctr,wire_length_um,1.80587e+06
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
