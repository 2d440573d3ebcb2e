name,figure,value
lugworm,bench_latency_cycles,21
lugworm,bench_symbol_cycles,105
lugworm,cell_area_um2,624144
lugworm,core_area_um2,5.53064e+06
lugworm,die_area_um2,5.63261e+06
lugworm,excepted_endpoints,1668
lugworm,exceptions,24
lugworm,hold_slack_ns,0.107369
lugworm,max_delays_ns,72.5
lugworm,period_ns,12.5
lugworm,power_mw,124.567
lugworm,setup_slack_ns,0.625721
lugworm,synth_cells,47513
lugworm,timed_endpoints,41686
lugworm,wire_length_um,2.75326e+06
