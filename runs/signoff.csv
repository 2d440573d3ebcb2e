name,figure,value
lugworm,bench_latency_cycles,21
lugworm,bench_latency_cycles_10mhz,21
lugworm,bench_latency_cycles_20mhz,21
lugworm,bench_latency_cycles_back_to_back,21
lugworm,bench_symbol_cycles,105
lugworm,cell_area_um2,654251
lugworm,core_area_um2,5.53064e+06
lugworm,die_area_um2,5.63261e+06
lugworm,excepted_endpoints,1684
lugworm,exceptions,24
lugworm,hold_slack_ns,0.106935
lugworm,max_delays_ns,72.5
lugworm,period_ns,12.5
lugworm,power_mw,79.6437
lugworm,setup_slack_ns,-3.67956
lugworm,synth_cells,43701
lugworm,timed_endpoints,43298
lugworm,wire_length_um,2.84833e+06
