#!/usr/bin/env tclsh
# Run-time SRAM views that the flow reads, derived from the build's copy of the kit's library

source [file join [file dirname [info script]] kit_check.tcl]

set macro sky130_sram_1kbyte_1rw1r_32x256_8
lassign $argv library target
if {$library eq "" || $target eq ""} {
    puts stderr "usage: sram_views.tcl LIBRARY_COPY FOLDER"
    exit 2
}

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Only from a copy without the withdrawn macro
if {![file isdirectory $library]} {
    puts stderr "sram_views: no library copy at $library"
    exit 1
}
set left [withdrawn_views $library]
if {[llength $left]} {
    puts stderr "sram_views: $library still holds [llength $left] withdrawn views, first [lindex $left 0 0]"
    exit 1
}

# Fresh folder
file delete -force $target
file mkdir $target

# LEF with an antenna gate area on each input pin
# The kit's LEF states no antenna values, so without them the router cannot see the gate that each net ends on.
set added 0
set lef {}
foreach line [split [slurp [file join $library lef $macro.lef]] \n] {
    lappend lef $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lef "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
spill [file join $target $macro.lef] [join $lef \n]

# Timing views come from scripts/sram_corner_views.py, one for each corner.

# Layout and model as shipped
file copy [file join $library gds $macro.gds] $target
file copy [file join $library verilog $macro.v] $target

# Copies carry the time of this run, so that make sees them as new
foreach path [glob -directory $target *] {
    file mtime $path [clock seconds]
}

# Expected edits: 57 input pins
if {$added != 57} {
    puts stderr "sram_views: expected 57 input pins, found $added"
    exit 1
}
puts "sram_views: $macro from $library into $target ($added antenna areas)"
