# Lags of the SRAM capture registers behind their macro clock pins, one corner a session
# Environment: PROJECT, LIB_FILES (the corner's cell and macro Liberty), CORNER (slow or fast), SIGNOFF_CORNER,
# LAG_DB, LAG_SPEF (sign-off's parasitics of the corner; empty for the placement's estimate), LAG_SDC, LAG_SOURCE
# (the name of the column), LAG_TABLE (rows are added), SRAM_VALID_DERATE (the flow's)

foreach name {PROJECT LIB_FILES CORNER SIGNOFF_CORNER LAG_DB LAG_SDC LAG_SOURCE LAG_TABLE SRAM_VALID_DERATE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL sram lags: $name is not set"
        exit 1
    }
}

# One corner, as sign-off loads it
define_corners $::env(CORNER)
foreach library $::env(LIB_FILES) {
    read_liberty -corner $::env(CORNER) $library
}
read_db $::env(LAG_DB)
if {[info exists ::env(LAG_SPEF)] && $::env(LAG_SPEF) ne ""} {
    set divider [expr {[info commands sta::set_path_divider] ne ""}]
    if {$divider} { sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LAG_SPEF)] 1] }
    read_spef $::env(LAG_SPEF)
    if {$divider} { sta::set_path_divider / }
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}
foreach {name value} [list SIGNOFF_CORNER $::env(SIGNOFF_CORNER) SIGNOFF_ROLE $::env(CORNER) SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source $::env(LAG_SDC)
set_propagated_clock [all_clocks]

set ::sram_valid_procedures_only 1
source $::env(PROJECT)/flow/sram_valid.tcl
set rows [sram_valid::lag_rows $::env(CORNER)]
if {[llength $rows] == 0} {
    puts "FAIL sram lags: no capture register behind an SRAM macro"
    exit 1
}
set table [open $::env(LAG_TABLE) a]
foreach row $rows {
    puts $table [join [list $::env(LAG_SOURCE) $::env(CORNER) {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 end] { format %.3f $value }]] \t]
}
close $table
puts "PASS sram lags: [llength $rows] macro clock pins at $::env(CORNER) from $::env(LAG_SOURCE)"
