# Placed timing at the slow corner in one sign-off mode, with placement parasitics and ideal clocks
read_db $::env(PLACED_DB)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 5 -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "name =~ dout1*"] -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators
