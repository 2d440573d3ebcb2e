name,figure,value
lugworm,bench_latency_cycles,21
lugworm,bench_latency_cycles_10mhz,21
lugworm,bench_latency_cycles_20mhz,21
lugworm,bench_latency_cycles_back_to_back,21
lugworm,bench_symbol_cycles,105
lugworm,cell_area_um2,656139
lugworm,core_area_um2,5.53064e+06
lugworm,die_area_um2,5.63261e+06
lugworm,excepted_endpoints,1688
lugworm,exceptions,24
lugworm,hold_slack_ns,0.107965
lugworm,max_delays_ns,72.5
lugworm,period_ns,12.5
lugworm,power_mw,79.9842
lugworm,setup_slack_ns,-3.231
lugworm,synth_cells,43867
lugworm,timed_endpoints,43315
lugworm,wire_length_um,2.89504e+06
