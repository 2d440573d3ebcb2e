#!/usr/bin/env tclsh
# deliberate test bug: the correction store's macro in a synthesized netlist becomes the withdrawn 512x32 macro

set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

set planted [regsub -line {^(\s*)sky130_sram_1kbyte_1rw1r_32x256_8(\s+\\?u_interpolator\.u_sram_c\.u_macro\s)} $text \
    {\1sky130_sram_2kbyte_1rw1r_32x512_8\2} text]
if {$planted != 1} {
    puts stderr "plant_512x32: no correction store macro in $netlist"
    exit 1
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
