#!/usr/bin/env tclsh
# Record of 512x32 macros in a netlist and a layout; fails unless both hold none
# Words: RECORD NETLIST DEF

set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
set current sky130_sram_1kbyte_1rw1r_32x256_8
lassign $argv record netlist layout

proc count {path pattern} {
    set channel [open $path r]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp $pattern $line]} { incr found }
    }
    close $channel
    return $found
}

# Instances: in the netlist a line that opens with the master, in the DEF a component of that master
set lines {}
set failed 0
foreach {kind path} [list netlist $netlist layout $layout] {
    if {![file readable $path]} {
        puts stderr "withdrawn_macro: cannot read the $kind $path"
        exit 1
    }
    if {$kind eq "netlist"} {
        set old [count $path "^\\s*$withdrawn\\s"]
        set new [count $path "^\\s*$current\\s"]
    } else {
        set old [count $path "^\\s*-\\s+\\S+\\s+$withdrawn\\s"]
        set new [count $path "^\\s*-\\s+\\S+\\s+$current\\s"]
    }
    lappend lines [format "%-8s %-70s %s %d, %s %d" $kind $path $withdrawn $old $current $new]
    if {$old != 0 || $new != 10} { set failed 1 }
}

set channel [open $record w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    puts stderr "withdrawn_macro: expected no $withdrawn and ten $current in each"
    exit 1
}
