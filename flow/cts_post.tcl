source $::env(PROJECT)/flow/sram_clock.tcl

# Port budgets from the built tree
# The constraints place each port delay against the registers' mean clock arrival once the tree stands, so they
# are read again before repair. The flow then frees scan_en and test_mode again, as after synthesis.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Setup and hold at both corners, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
