name,figure,value
sheki_se,bench_cycles,8736
sheki_se,bench_egress_gbps,512
sheki_se,bench_latency_cycles,18
sheki_se,bench_window_end_ns,4728
sheki_se,bench_window_start_ns,2728
sheki_se,cell_area_um2,12213.5
sheki_se,core_area_um2,23416.2
sheki_se,die_area_um2,24768.1
sheki_se,excepted_endpoints,434
sheki_se,exceptions,14
sheki_se,hold_slack_ns,0.017576
sheki_se,max_delays_ns,1
sheki_se,period_ns,1
sheki_se,power_mw,101.045
sheki_se,setup_slack_ns,0.046002
sheki_se,synth_cells,74211
sheki_se,timed_endpoints,92513
sheki_se,wire_length_um,540598
sheki_se_eco1,bench_cycles,8736
sheki_se_eco1,bench_egress_gbps,512
sheki_se_eco1,bench_latency_cycles,18
sheki_se_eco1,bench_window_end_ns,4728
sheki_se_eco1,bench_window_start_ns,2728
sheki_se_eco1,cell_area_um2,12229.8
sheki_se_eco1,core_area_um2,23416.2
sheki_se_eco1,die_area_um2,24768.1
sheki_se_eco1,excepted_endpoints,434
sheki_se_eco1,exceptions,14
sheki_se_eco1,hold_slack_ns,0.017576
sheki_se_eco1,max_delays_ns,1
sheki_se_eco1,period_ns,1
sheki_se_eco1,power_mw,101.074
sheki_se_eco1,setup_slack_ns,0.045063
sheki_se_eco1,synth_cells,73941
sheki_se_eco1,timed_endpoints,92519
sheki_se_eco1,wire_length_um,545852
sheki_se_r12,bench_cycles,8736
sheki_se_r12,bench_egress_gbps,512
sheki_se_r12,bench_latency_cycles,18
sheki_se_r12,bench_window_end_ns,4728
sheki_se_r12,bench_window_start_ns,2728
sheki_se_r12,cell_area_um2,12094.8
sheki_se_r12,core_area_um2,23416.2
sheki_se_r12,die_area_um2,24768.1
sheki_se_r12,excepted_endpoints,434
sheki_se_r12,exceptions,14
sheki_se_r12,hold_slack_ns,0.01712
sheki_se_r12,max_delays_ns,1
sheki_se_r12,period_ns,1
sheki_se_r12,power_mw,99.5236
sheki_se_r12,setup_slack_ns,0.049009
sheki_se_r12,synth_cells,73941
sheki_se_r12,timed_endpoints,92519
sheki_se_r12,wire_length_um,541981
sheki_se_r13,bench_cycles,8736
sheki_se_r13,bench_egress_gbps,512
sheki_se_r13,bench_latency_cycles,18
sheki_se_r13,bench_window_end_ns,4728
sheki_se_r13,bench_window_start_ns,2728
sheki_se_r13,cell_area_um2,12070.4
sheki_se_r13,core_area_um2,23416.2
sheki_se_r13,die_area_um2,24768.1
sheki_se_r13,excepted_endpoints,434
sheki_se_r13,exceptions,14
sheki_se_r13,hold_slack_ns,0.017297
sheki_se_r13,max_delays_ns,1
sheki_se_r13,period_ns,1
sheki_se_r13,power_mw,99.3295
sheki_se_r13,setup_slack_ns,0.044196
sheki_se_r13,synth_cells,74227
sheki_se_r13,timed_endpoints,92525
sheki_se_r13,wire_length_um,536970
