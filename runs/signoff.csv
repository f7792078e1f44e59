name,figure,value
ipcd,bench_body_beats_per_cycle,1
ipcd,bench_body_latency_8byte_cycles,49
ipcd,bench_body_latency_cycles,21
ipcd,bench_body_latency_short_cycles,24
ipcd,bench_cycles,75948
ipcd,bench_rejected_batch_drain_cycles,292
ipcd,bench_rejected_batch_stall_cycles,263
ipcd,cell_area_um2,17444.2
ipcd,core_area_um2,39393.9
ipcd,die_area_um2,40261.4
ipcd,excepted_endpoints,192
ipcd,exceptions,15
ipcd,hold_slack_ns,0.00558
ipcd,max_delays_ns,10.8889
ipcd,period_ns,0.888889
ipcd,power_mw,83.9742
ipcd,setup_slack_ns,0.034169
ipcd,synth_cells,98987
ipcd,timed_endpoints,102504
ipcd,wire_length_um,928066
ipcd_eco1,bench_body_beats_per_cycle,1
ipcd_eco1,bench_body_latency_8byte_cycles,47
ipcd_eco1,bench_body_latency_cycles,21
ipcd_eco1,bench_body_latency_short_cycles,24
ipcd_eco1,bench_cycles,76488
ipcd_eco1,bench_rejected_batch_drain_cycles,290
ipcd_eco1,bench_rejected_batch_stall_cycles,261
ipcd_eco1,cell_area_um2,17673.1
ipcd_eco1,core_area_um2,39393.9
ipcd_eco1,die_area_um2,40261.4
ipcd_eco1,excepted_endpoints,192
ipcd_eco1,exceptions,15
ipcd_eco1,hold_slack_ns,0.005559
ipcd_eco1,max_delays_ns,10.8889
ipcd_eco1,period_ns,0.888889
ipcd_eco1,power_mw,84.0024
ipcd_eco1,setup_slack_ns,0.031363
ipcd_eco1,synth_cells,99183
ipcd_eco1,timed_endpoints,102504
ipcd_eco1,wire_length_um,935284
ipcd_eco2,bench_body_beats_per_cycle,1
ipcd_eco2,bench_body_latency_8byte_cycles,49
ipcd_eco2,bench_body_latency_8byte_k1_cycles,25
ipcd_eco2,bench_body_latency_8byte_k2_cycles,28
ipcd_eco2,bench_body_latency_8byte_k3_cycles,31
ipcd_eco2,bench_body_latency_8byte_k4_cycles,35
ipcd_eco2,bench_body_latency_8byte_k5_cycles,39
ipcd_eco2,bench_body_latency_8byte_k6_cycles,42
ipcd_eco2,bench_body_latency_8byte_k7_cycles,46
ipcd_eco2,bench_body_latency_8byte_k8_cycles,49
ipcd_eco2,bench_body_latency_backlog_cycles,1401
ipcd_eco2,bench_body_latency_cycles,21
ipcd_eco2,bench_body_latency_short_cycles,24
ipcd_eco2,bench_cycles,76488
ipcd_eco2,bench_rejected_batch_drain_cycles,18
ipcd_eco2,bench_rejected_batch_stall_cycles,1
ipcd_eco2,cell_area_um2,17666.9
ipcd_eco2,core_area_um2,39393.9
ipcd_eco2,die_area_um2,40261.4
ipcd_eco2,excepted_endpoints,192
ipcd_eco2,exceptions,15
ipcd_eco2,hold_slack_ns,0.005906
ipcd_eco2,max_delays_ns,10.8889
ipcd_eco2,period_ns,0.888889
ipcd_eco2,power_mw,84.0047
ipcd_eco2,setup_slack_ns,0.031295
ipcd_eco2,synth_cells,99121
ipcd_eco2,timed_endpoints,102508
ipcd_eco2,wire_length_um,936193
