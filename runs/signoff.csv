name,figure,value
tarn_port,bench_lane_skew_blocks,1.96
tarn_port,bench_port_egress_cycles,13.6
tarn_port,bench_port_gbps,100.4
tarn_port,bench_port_ingress_cycles,11.9
tarn_port,cell_area_um2,4747.04
tarn_port,core_area_um2,7690.37
tarn_port,die_area_um2,7890.7
tarn_port,excepted_endpoints,1272
tarn_port,exceptions,18
tarn_port,hold_slack_ns,0.004729
tarn_port,max_delays_ns,1
tarn_port,period_ns,1
tarn_port,power_mw,9.91671
tarn_port,setup_slack_ns,0.033224
tarn_port,synth_cells,20615
tarn_port,timed_endpoints,32152
tarn_port,wire_length_um,154821
