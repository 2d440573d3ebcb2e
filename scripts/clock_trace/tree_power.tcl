# Clock network power of a database after the clock tree stage, at the typical corner with placement estimates

foreach name {TREE_DB TREE_SDC LIB_FILES RC_SCRIPT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(TREE_DB)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# Tree cells by kind
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "clkbuf_*" [$inst getName]] && ![string match "*sram_clock*" [$inst getName]]} continue
    regsub {^sky130_fd_sc_hd__} $master {} master
    regsub {_[0-9]+$} $master {} family
    dict incr counts $family
}
foreach family [lsort [dict keys $counts]] {
    puts "tree cells $family [dict get $counts $family]"
}

# The clock group holds the tree's cells and the nets that they drive
report_power -digits 4 > power.rpt
set found 0
set report [open power.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^(Clock|Sequential|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> group internal switching leakage total]} {
        puts [format "power %s internal %.3f switching %.3f leakage %.4f total %.3f mW" $group \
                  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
        incr found
    }
}
close $report
if {$found != 3} {
    puts "FAIL the power report lacks the clock, sequential or total line"
    exit 1
}
puts "PASS tree power"
