name,figure,value
alic,bench_lanes,8
alic,bench_latency_cycles,42
alic,bench_symbol_cycles,15342
alic,cell_area_um2,6191.15
alic,core_area_um2,21138.9
alic,die_area_um2,22587.5
alic,excepted_endpoints,456
alic,exceptions,15
alic,hold_slack_ns,0.010184
alic,max_delays_ns,0.889
alic,period_ns,0.889
alic,power_mw,51.2081
alic,setup_slack_ns,0.016939
alic,synth_cells,38146
alic,throughput_ratio,0.998828
alic,timed_endpoints,26636
alic,wire_length_um,217405
alic_saturated,bench_lanes,8
alic_saturated,bench_latency_cycles,42
alic_saturated,bench_symbol_cycles,15342
alic_saturated,cell_area_um2,6303.69
alic_saturated,core_area_um2,21138.9
alic_saturated,die_area_um2,22587.5
alic_saturated,excepted_endpoints,456
alic_saturated,exceptions,15
alic_saturated,hold_slack_ns,0.010088
alic_saturated,max_delays_ns,0.889
alic_saturated,period_ns,0.889
alic_saturated,power_mw,51.4632
alic_saturated,setup_slack_ns,0.008534
alic_saturated,synth_cells,38824
alic_saturated,throughput_ratio,0.998828
alic_saturated,timed_endpoints,26824
alic_saturated,wire_length_um,223719
