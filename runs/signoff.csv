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
