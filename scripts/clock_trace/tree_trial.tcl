# The clock tree stage's tree alone, rebuilt on a copy of a placed database, for trials
# It follows the flow's clock tree step up to the tree builder's report. TRIAL names a script that changes the
# placed design first, and TREE_OPTIONS adds options to the tree builder.

foreach name {PLACED_DB PLACED_SDC SLOW_LIB_FILES FAST_LIB_FILES RC_SCRIPT PROJECT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(RC_SCRIPT)
source $::env(PROJECT)/flow/cts_pre.tcl

if {[info exists ::env(TRIAL)] && $::env(TRIAL) ne ""} {
    source $::env(TRIAL)
}

# As the flow's step
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
repair_clock_inverters
set options {}
if {[info exists ::env(TREE_OPTIONS)]} {
    set options $::env(TREE_OPTIONS)
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$options

# Register clock arrivals and the tree's cells by family
# The capture registers and the SRAM pins are hung on the tree later, so every clk register counts here.
estimate_parasitics -placement
set arrivals [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
    get_property $pin arrival_max_rise
}]
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "trial registers %d first %.3f mean %.3f last %.3f" [llength $arrivals] [lindex $arrivals 0] $mean \
    [lindex $arrivals end]]

set families [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    regexp {__([a-z]+)_\d+$} [[$inst getMaster] getName] -> family
    dict incr families $family
}
puts "trial cells [llength [get_cells clkbuf_*]] [lsort -stride 2 [dict get $families]]"
