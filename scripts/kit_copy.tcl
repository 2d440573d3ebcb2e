#!/usr/bin/env tclsh
# Copy of the kit's SRAM library as shipped, less every view of the withdrawn 512x32 macro

source [file join [file dirname [info script]] kit_check.tcl]

set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set copy [lindex $argv 0]
if {$copy eq ""} {
    puts stderr "usage: kit_copy.tcl FOLDER"
    exit 2
}
set records [file dirname $copy]

# Fresh copy
file delete -force $copy
file mkdir $records
file copy $kit $copy

# Withdrawn views out
set removed [withdrawn_views $copy]
set channel [open [file join $records removed.txt] w]
puts $channel "# Views of the withdrawn macro removed from $copy"
foreach view $removed {
    lassign $view relative reason
    file delete -force [file join $copy $relative]
    puts $channel "$relative ($reason)"
}
close $channel

# Nothing of it may be left
set left [check_library $copy [file join $records check.txt]]
if {[llength $left]} {
    foreach view $left {
        puts stderr "kit_copy: withdrawn view left: [lindex $view 0] ([lindex $view 1])"
    }
    exit 1
}
if {[llength $removed] == 0} {
    puts stderr "kit_copy: no view of the withdrawn macro found in $kit"
    exit 1
}
puts "kit_copy: $kit into $copy, [llength $removed] withdrawn views removed, none left"
