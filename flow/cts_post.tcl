source $::env(PROJECT)/flow/sram_clock.tcl

# Port budgets from the built tree
source $::env(PROJECT)/flow/flow_constraints.tcl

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

# Hold on the SRAM paths, one corner a session
source $::env(PROJECT)/flow/sram_hold.tcl
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
