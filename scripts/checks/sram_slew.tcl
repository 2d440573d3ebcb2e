# Worst slew at the SRAM inputs of a layout, in one mode at one corner

proc fail_run {message} {
    puts "FAIL sram slew: $message"
    exit 1
}

foreach name {SRAM_SLEW_DEF LEF_FILES LIB_FILES SRAM_SLEW_SDC SRAM_SLEW_SPEF SRAM_SLEW_CORNER SRAM_SLEW_MODE
              SRAM_INPUT_SLEW_NS SRAM_MACROS SRAM_SLEW_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
set limit $::env(SRAM_INPUT_SLEW_NS)
if {![string is double -strict $limit] || $limit <= 0} { fail_run "SRAM_INPUT_SLEW_NS is not a time in ns: $limit" }
set extract [expr {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""}]
set inputs [concat $::env(SRAM_SLEW_DEF) $::env(LEF_FILES) $::env(LIB_FILES) $::env(SRAM_SLEW_SDC)]
lappend inputs [expr {$extract ? $::env(RC_RULES) : $::env(SRAM_SLEW_SPEF)}]
foreach path $inputs {
    if {![file readable $path]} { fail_run "cannot read $path" }
}
set corner $::env(SRAM_SLEW_CORNER)
set mode $::env(SRAM_SLEW_MODE)

# Layout and this corner's libraries
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SRAM_SLEW_DEF)

# Parasitics: extracted here with the corner's rules, or read from an earlier session of the same corner
if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(SRAM_SLEW_SPEF)
}
read_spef $::env(SRAM_SLEW_SPEF)

# Mode constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SRAM_SLEW_SDC)
set_propagated_clock [all_clocks]

# Every input pin of every macro
# The clock pins are listed for reference only, since the clock tree has its own slew limit.
set data_classes {addr0 addr1 din0 wmask0 csb0 csb1 web0}
set clock_classes {clk0 clk1}
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $macros] != $::env(SRAM_MACROS)} {
    fail_run "[llength $macros] SRAM macros found, expected $::env(SRAM_MACROS)"
}

set measured {}
set over {}
foreach macro $macros {
    set pins [get_pins -of_objects $macro -filter "direction == input"]
    if {[llength $pins] != 57} {
        fail_run "[get_full_name $macro] has [llength $pins] input pins, expected 57"
    }
    foreach pin $pins {
        set class [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
        if {$class ni $data_classes && $class ni $clock_classes} {
            fail_run "unexpected SRAM input [get_full_name $pin]"
        }
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            fail_run "no slew at [get_full_name $pin]"
        }
        set slew [expr {max($rise, $fall)}]
        set name [get_full_name $pin]
        dict lappend measured $class [list $slew $name]
        if {$class in $data_classes && $slew > $limit} {
            lappend over [list $slew $name]
        }
    }
}

# Table by pin class
set lines {}
lappend lines [format "%-7s %-6s %-7s %6s %9s %6s  %s" corner mode class pins worst over "worst pin"]
foreach class [concat $data_classes $clock_classes] {
    if {![dict exists $measured $class]} { fail_run "no $class pins found" }
    set ranked [lsort -real -decreasing -index 0 [dict get $measured $class]]
    lassign [lindex $ranked 0] worst name
    set count 0
    foreach entry $ranked {
        if {[lindex $entry 0] > $limit} { incr count }
    }
    if {$class in $clock_classes} { set count - }
    lappend lines [format "%-7s %-6s %-7s %6d %6.3f ns %6s  %s" $corner $mode $class [llength $ranked] $worst $count $name]
}

set table [open $::env(SRAM_SLEW_TABLE) a]
foreach line $lines {
    puts $table $line
}
close $table
foreach line $lines {
    puts $line
}

# Worst pins over the limit
if {[llength $over]} {
    set ranked [lsort -real -decreasing -index 0 $over]
    puts "worst pins over $limit ns at $corner in $mode"
    foreach entry [lrange $ranked 0 19] {
        puts [format "  %6.3f ns  %s" {*}$entry]
    }
    puts "FAIL sram slew: [llength $over] SRAM inputs over $limit ns at $corner in $mode"
    exit 1
}
puts "PASS sram slew: every SRAM input within $limit ns at $corner in $mode"
