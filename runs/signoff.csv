name,figure,value
alic,bench_lanes,8
alic,bench_latency_cycles,42
alic,bench_symbol_cycles,15335
alic,cell_area_um2,6331.69
alic,core_area_um2,21138.9
alic,die_area_um2,22587.5
alic,excepted_endpoints,456
alic,exceptions,15
alic,hold_slack_ns,-0.011806
alic,max_delays_ns,0.889
alic,period_ns,0.889
alic,power_mw,53.618
alic,setup_slack_ns,-0.024535
alic,synth_cells,38721
alic,throughput_ratio,0.998372
alic,timed_endpoints,26356
alic,wire_length_um,232381
