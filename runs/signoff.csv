name,figure,value
alic,bench_lanes,8
alic,bench_latency_cycles,42
alic,bench_symbol_cycles,15342
alic,cell_area_um2,6303.69
alic,core_area_um2,21138.9
alic,die_area_um2,22587.5
alic,excepted_endpoints,456
alic,exceptions,15
alic,hold_slack_ns,0.010664
alic,max_delays_ns,0.889
alic,period_ns,0.889
alic,power_mw,51.463
alic,setup_slack_ns,0.008517
alic,synth_cells,38847
alic,throughput_ratio,0.998828
alic,timed_endpoints,26822
alic,wire_length_um,223241
