name,figure,value
lugworm,bench_latency_cycles,21
lugworm,bench_latency_cycles_10mhz,21
lugworm,bench_latency_cycles_20mhz,21
lugworm,bench_latency_cycles_back_to_back,21
lugworm,bench_symbol_cycles,105
lugworm,cell_area_um2,617280
lugworm,core_area_um2,5.53064e+06
lugworm,die_area_um2,5.63261e+06
lugworm,excepted_endpoints,1664
lugworm,exceptions,24
lugworm,hold_slack_ns,0.101792
lugworm,max_delays_ns,72.5
lugworm,period_ns,12.5
lugworm,power_mw,77.8585
lugworm,setup_slack_ns,1.35439
lugworm,synth_cells,43006
lugworm,timed_endpoints,42336
lugworm,wire_length_um,2.67019e+06
