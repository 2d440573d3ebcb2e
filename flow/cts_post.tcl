source $::env(PROJECT)/flow/sram_clock.tcl

# Port budgets from the built tree
# The constraints place each port delay against the registers' mean clock arrival once the tree stands, so they
# are read again before repair. The flow then frees scan_en and test_mode again, as after synthesis.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan inputs: hold as in shift mode
# The functional constraints leave scan_in without hold, but in shift it feeds the first flop of each chain, and
# the capture registers that may head a chain are clocked late. Chains 0 to 6 run on clk and chain 7 on pclk.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay -min 0.0 -clock clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -min 0.0 -clock pclk [get_ports {scan_in[7]}]

# Port buffers stay: sign-off wants a buffer at every port, and repair would remove the scan ports' own
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match *buf* [get_property $cell ref_name]]} {
            lappend port_buffers $cell
        }
    }
}
set_dont_touch $port_buffers
estimate_parasitics -placement

# Setup and hold at both corners, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
