#!/usr/bin/env tclsh
# Run-time SRAM views that the flow reads, derived from the build's copy of the kit's library

source [file join [file dirname [info script]] kit_check.tcl]

set macro sky130_sram_1kbyte_1rw1r_32x256_8
lassign $argv library target
if {$library eq "" || $target eq ""} {
    puts stderr "usage: sram_views.tcl LIBRARY_COPY FOLDER"
    exit 2
}

# Input slew limit for the Liberty, in ns
if {![info exists env(SRAM_INPUT_SLEW_NS)] || ![string is double -strict $env(SRAM_INPUT_SLEW_NS)]
        || $env(SRAM_INPUT_SLEW_NS) <= 0} {
    puts stderr "sram_views: SRAM_INPUT_SLEW_NS must give the SRAM input slew limit in ns"
    exit 1
}
set slew $env(SRAM_INPUT_SLEW_NS)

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

# Liberty with one slew limit on every input but the clocks
# The kit puts 0.04 ns on addr0, addr1 and wmask0, below anything a cell can drive, and none on the other inputs.
# Each input bus or pin gets the limit that the build gives instead.
set limited {addr0 addr1 din0 wmask0 csb0 csb1 web0}
set edited {}
set dropped 0
set inside ""
set lib {}
foreach line [split [slurp [file join $library lib ${macro}_TT_1p8V_25C.lib]] \n] {
    if {[regexp {^\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{} $line -> kind name] && $name in $limited} {
        lappend lib $line
        lappend lib "        max_transition : $slew ;"
        lappend edited $name
        set inside $name
        continue
    }
    if {$inside ne "" && [regexp {^\s*max_transition\s*:} $line]} {
        incr dropped
        continue
    }
    if {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
        set inside ""
    }
    lappend lib $line
}
spill [file join $target ${macro}_TT_1p8V_25C.lib] [join $lib \n]

# Layout and model as shipped
file copy [file join $library gds $macro.gds] $target
file copy [file join $library verilog $macro.v] $target

# Copies carry the time of this run, so that make sees them as new
foreach path [glob -directory $target *] {
    file mtime $path [clock seconds]
}

# Expected edits: 57 input pins, and the seven inputs once each, three of them with the kit's limit
if {$added != 57 || [lsort $edited] ne [lsort $limited] || $dropped != 3} {
    puts stderr "sram_views: expected 57 input pins, the inputs $limited once each and 3 kit limits;\
        found $added, {$edited} and $dropped"
    exit 1
}
puts "sram_views: $macro from $library into $target ($added antenna areas, $slew ns on [llength $edited] inputs)"
