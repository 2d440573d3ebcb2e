#!/usr/bin/env tclsh
# Record of 512x32 macros in netlists, DEFs and GDS files; fails unless each holds none and ten 256x32
# Words: RECORD FILE..

set withdrawn {(?i)^[A-Za-z0-9_]*(32x512|2kbyte)[A-Za-z0-9_]*$}
set current sky130_sram_1kbyte_1rw1r_32x256_8
set record [lindex $argv 0]
set paths [lrange $argv 1 end]
if {$record eq "" || [llength $paths] == 0} {
    puts stderr "usage: withdrawn_macro.tcl RECORD FILE.."
    exit 2
}

# Instances by master: in a netlist a line that opens with the master, in a DEF a component
proc text_instances {path kind} {
    set channel [open $path r]
    set instances {}
    while {[gets $channel line] >= 0} {
        if {$kind eq "netlist"} {
            set found [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?([^\s(]+)} $line -> master name]
        } else {
            set found [regexp {^\s*-\s+(\S+)\s+([A-Za-z_][A-Za-z0-9_$]*)[\s;]} $line -> name master]
        }
        if {$found} {
            lappend instances $master $name
        }
    }
    close $channel
    return $instances
}

# Structures and references in a GDS: each reference as its master and the structure that holds it
proc layout_instances {path structures_name} {
    upvar $structures_name structures
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    set size [string length $data]
    set offset 0
    set parent ""
    set structures {}
    set instances {}
    while {$offset + 4 <= $size} {
        binary scan $data @${offset}Sucu length type
        if {$length < 4} {
            break
        }

        # STRNAME opens a structure and SNAME names the master of a reference
        if {$type == 0x06 || $type == 0x12} {
            set name [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] \0]
            if {$type == 0x06} {
                set parent $name
                lappend structures $name
            } else {
                lappend instances $name "in $parent"
            }
        }
        incr offset $length
    }
    if {[llength $structures] == 0} {
        puts stderr "withdrawn_macro: no GDS structure in $path"
        exit 1
    }
    return $instances
}

set lines {}
set failed 0
foreach path $paths {
    if {![file readable $path]} {
        puts stderr "withdrawn_macro: cannot read $path"
        exit 1
    }
    set structures {}
    switch -glob -- $path {
        *.v { set kind netlist; set instances [text_instances $path netlist] }
        *.def { set kind layout; set instances [text_instances $path layout] }
        *.gds { set kind gds; set instances [layout_instances $path structures] }
        default {
            puts stderr "withdrawn_macro: $path is no netlist (.v), DEF (.def) or GDS (.gds)"
            exit 1
        }
    }

    # Counts, and the names of the 256x32 instances
    set old 0
    set old_names {}
    set new 0
    set new_names {}
    foreach {master name} $instances {
        if {[regexp $withdrawn $master]} {
            incr old
            lappend old_names "$master $name"
        } elseif {$master eq $current} {
            incr new
            lappend new_names $name
        }
    }
    foreach structure $structures {
        if {[regexp $withdrawn $structure]} {
            incr old
            lappend old_names "structure $structure"
        }
    }
    lappend lines [format "%-8s %-70s %s %d, %s %d" $kind $path sky130_sram_2kbyte_1rw1r_32x512_8 $old $current $new]
    foreach name $old_names {
        lappend lines "    withdrawn $name"
    }
    if {$kind ne "gds"} {
        foreach name [lsort $new_names] {
            lappend lines "    $current $name"
        }
    }
    if {$old != 0 || $new != 10} {
        set failed 1
    }
}

set channel [open $record w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    puts stderr "withdrawn_macro: expected no 512x32 macro and ten $current in each"
    exit 1
}
