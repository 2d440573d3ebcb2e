# deliberate fault: one capture register of the correction and estimate store's read port clocked about 1 ns late,
# which the SRAM clock step's valid time check must refuse

foreach name {PROJECT CTS_DB SRAM_SLOW_LIB SRAM_FAST_LIB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL $name is not set or not readable"
        exit 1
    }
}

# Database at both corners, timed as after the tree
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_FAST_LIB)
read_db $::env(CTS_DB)
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc run_check {} {
    if {[catch {source $::env(PROJECT)/flow/sram_valid.tcl} message]} {
        return $message
    }
    return ""
}

# As built
set before [run_check]
puts "check as built: [expr {$before eq "" ? "passed" : "failed: $before"}]"

# Four delay cells in front of one capture register's clock pin
set macro u_interpolator.u_sram_e.u_macro
set endpoint [lindex [get_fanout -from [get_pins $macro/dout1[*]] -endpoints_only -flat] 0]
set register_clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
foreach step {1 2 3 4} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -load_pins $register_clock \
        -buffer_name planted_delay -net_name planted_delay
}
estimate_parasitics -placement
puts "planted: four clkdlybuf4s50_2 before [get_full_name $register_clock]"

# The check must fail with the planted register as its worst
set after [run_check]
puts "check with the late register: [expr {$after eq "" ? "passed" : "failed: $after"}]"
if {$after eq "FLW-0950" && $sram_valid::worst_text ne ""
        && [string first " [get_full_name $register_clock] " $sram_valid::worst_text] >= 0} {
    puts "PASS the valid time check refuses the late capture register"
    exit 0
}
puts "FAIL the valid time check did not refuse the late capture register"
exit 1
