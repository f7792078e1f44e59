name,figure,value
ipcd,bench_body_beats_per_cycle,1
ipcd,bench_body_latency_8byte_cycles,52
ipcd,bench_body_latency_cycles,31
ipcd,bench_body_latency_short_cycles,34
ipcd,bench_cycles,13485
ipcd,cell_area_um2,16788.2
ipcd,core_area_um2,39393.9
ipcd,die_area_um2,40261.4
ipcd,excepted_endpoints,192
ipcd,exceptions,15
ipcd,hold_slack_ns,-0.003071
ipcd,max_delays_ns,10.8889
ipcd,period_ns,0.888889
ipcd,power_mw,83.5616
ipcd,setup_slack_ns,0.019166
ipcd,synth_cells,94097
ipcd,timed_endpoints,100304
ipcd,wire_length_um,862118
