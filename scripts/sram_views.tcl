#!/usr/bin/env tclsh
# Run-time copy of the SRAM views that the flow reads, into the folder given

set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set target [lindex $argv 0]
if {$target eq ""} {
    puts stderr "usage: sram_views.tcl FOLDER"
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

# Fresh folder
file delete -force $target
file mkdir $target

# LEF with an antenna gate area on each input pin
# The kit's LEF states no antenna values, so without them the router cannot see the gate that each net ends on.
set added 0
set lef {}
foreach line [split [slurp [file join $kit lef $macro.lef]] \n] {
    lappend lef $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lef "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
spill [file join $target $macro.lef] [join $lef \n]

# Liberty without the address and mask slew limit
# The 0.04 ns limit on addr0, addr1 and wmask0 is below anything a cell can drive; the constraints set the limit instead.
set dropped 0
set lib {}
foreach line [split [slurp [file join $kit lib ${macro}_TT_1p8V_25C.lib]] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    lappend lib $line
}
spill [file join $target ${macro}_TT_1p8V_25C.lib] [join $lib \n]

# Layout and model as shipped
file copy [file join $kit gds $macro.gds] $target
file copy [file join $kit verilog $macro.v] $target

# Copies carry the time of this run, so that make sees them as new
foreach path [glob -directory $target *] {
    file mtime $path [clock seconds]
}

# Expected edits: 57 input pins, 3 buses with the limit
if {$added != 57 || $dropped != 3} {
    puts stderr "sram_views: expected 57 input pins and 3 slew limits, found $added and $dropped"
    exit 1
}
puts "sram_views: $macro into $target ($added antenna areas, $dropped slew limits dropped)"
