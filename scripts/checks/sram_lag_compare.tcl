# The SRAM clock step's lags beside the routed layout's, by macro clock pin and corner
# Usage: tclsh sram_lag_compare.tcl STEP_TABLE LAYOUT_ROWS ALLOWANCE_NS
# The step aims its capture registers SRAM_VALID_MARGIN inside the read data's valid time, while its last check and
# sign-off keep 0.05 ns, so a lag may grow by the difference from the step to the routed layout. A pin whose lag grew
# by more, or that one table lacks, fails.

if {[llength $argv] != 3} {
    puts "FAIL sram lag comparison: usage STEP_TABLE LAYOUT_ROWS ALLOWANCE_NS"
    exit 1
}
lassign $argv step_file layout_file allowance

proc read_rows {file first} {
    if {![file readable $file]} {
        puts "FAIL sram lag comparison: cannot read $file"
        exit 1
    }
    set channel [open $file]
    set rows {}
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {$line eq "" || [string match #* $line] || [lindex $fields $first] eq "corner"} continue
        lassign [lrange $fields $first end] corner pin registers lag_min lag_max valid room hold
        if {![string is double -strict $lag_max] || ![string is double -strict $hold]} {
            puts "FAIL sram lag comparison: unread line in $file: $line"
            exit 1
        }
        dict set rows [list $corner $pin] [list $registers $lag_min $lag_max $valid $room $hold]
    }
    close $channel
    return $rows
}

set step [read_rows $step_file 0]
set layout [read_rows $layout_file 1]
if {[dict size $step] == 0 || [dict size $layout] == 0} {
    puts "FAIL sram lag comparison: an empty table"
    exit 1
}

set failed 0
puts [format "%-6s %-40s %17s %17s %7s %7s %7s" corner pin "step lag" "layout lag" growth "step" "layout"]
puts [format "%-6s %-40s %17s %17s %7s %7s %7s" "" "" "(ns)" "(ns)" "(ns)" "hold" "hold"]
foreach key [lsort [concat [dict keys $step] [lmap key [dict keys $layout] { expr {[dict exists $step $key] ? [continue] : $key} }]]] {
    lassign $key corner pin
    if {![dict exists $step $key] || ![dict exists $layout $key]} {
        puts [format "%-6s %-40s missing from the %s table" $corner $pin [expr {[dict exists $step $key] ? "layout's" : "step's"}]]
        incr failed
        continue
    }
    lassign [dict get $step $key] - step_min step_max - - step_hold
    lassign [dict get $layout $key] - layout_min layout_max - - layout_hold
    set growth [expr {$layout_max - $step_max}]
    set mark [expr {$growth > $allowance ? "  over" : ""}]
    if {$mark ne ""} {
        incr failed
    }
    puts [format "%-6s %-40s %7.3f to %6.3f %7.3f to %6.3f %+7.3f %7.3f %7.3f%s" $corner $pin $step_min $step_max \
        $layout_min $layout_max $growth $step_hold $layout_hold $mark]
}
if {$failed} {
    puts "FAIL sram lag comparison: $failed pins missing or grown by more than $allowance ns"
    exit 1
}
puts "PASS sram lag comparison: [dict size $step] pins and corners, no lag grown by more than $allowance ns"
