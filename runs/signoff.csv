name,figure,value
lugworm,bench_latency_cycles,21
lugworm,bench_latency_cycles_10mhz,21
lugworm,bench_latency_cycles_20mhz,21
lugworm,bench_latency_cycles_back_to_back,21
lugworm,bench_symbol_cycles,105
lugworm,cell_area_um2,650110
lugworm,core_area_um2,5.53064e+06
lugworm,die_area_um2,5.63261e+06
lugworm,excepted_endpoints,1676
lugworm,exceptions,24
lugworm,hold_slack_ns,0.062164
lugworm,max_delays_ns,72.5
lugworm,period_ns,12.5
lugworm,power_mw,79.3092
lugworm,setup_slack_ns,0.304496
lugworm,synth_cells,43415
lugworm,timed_endpoints,43294
lugworm,wire_length_um,2.83909e+06
