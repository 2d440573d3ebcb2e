name,figure,value
lugworm,bench_latency_cycles,21
lugworm,bench_latency_cycles_10mhz,21
lugworm,bench_latency_cycles_20mhz,21
lugworm,bench_latency_cycles_back_to_back,21
lugworm,bench_symbol_cycles,105
lugworm,cell_area_um2,635872
lugworm,core_area_um2,5.53064e+06
lugworm,die_area_um2,5.63261e+06
lugworm,excepted_endpoints,1664
lugworm,exceptions,24
lugworm,hold_slack_ns,0.094773
lugworm,max_delays_ns,72.5
lugworm,period_ns,12.5
lugworm,power_mw,125.138
lugworm,setup_slack_ns,0.990129
lugworm,synth_cells,47134
lugworm,timed_endpoints,41684
lugworm,wire_length_um,2.76333e+06
lugworm_eco,bench_latency_cycles,21
lugworm_eco,bench_latency_cycles_10mhz,21
lugworm_eco,bench_latency_cycles_20mhz,21
lugworm_eco,bench_latency_cycles_back_to_back,21
lugworm_eco,bench_symbol_cycles,105
lugworm_eco,cell_area_um2,635872
lugworm_eco,core_area_um2,5.53064e+06
lugworm_eco,die_area_um2,5.63261e+06
lugworm_eco,excepted_endpoints,1664
lugworm_eco,exceptions,24
lugworm_eco,hold_slack_ns,0.094773
lugworm_eco,max_delays_ns,72.5
lugworm_eco,period_ns,12.5
lugworm_eco,power_mw,125.139
lugworm_eco,setup_slack_ns,0.990129
lugworm_eco,synth_cells,47204
lugworm_eco,timed_endpoints,41684
lugworm_eco,wire_length_um,2.76589e+06
