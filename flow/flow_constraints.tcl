# Constraints as the flow times them once the tree stands
# The constraints place each port delay against the registers' mean clock arrival once the tree stands. The flow
# frees scan_en and test_mode again, as after synthesis, so that shift paths get hold repair.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan inputs: hold as in shift mode
# The functional constraints leave scan_in without hold, but in shift it feeds the first flop of each chain, and
# the capture registers that may head a chain are clocked late. Chains 0 to 6 run on clk and chain 7 on pclk.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay -min 0.0 -clock clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -min 0.0 -clock pclk [get_ports {scan_in[7]}]
