# Three columns or three rows of the kit's array, flattened and extracted with resistance. The bit lines
# are told apart afterwards by the transistors on them, since the columns alternate in orientation.
drc off
crashbackups stop
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
set work [pwd]
path search [concat "+$kit" [path search]]
load sky130_sram_1kbyte_1rw1r_32x256_8_replica_bitcell_array

# Internal units of 0.005 um. A cell is flattened only where the box holds all of it, so the row strip
# reaches one row further each way than the three rows it keeps whole (63 to 65).
set strip $::env(EXTRACT_STRIP)
if {$strip eq "column"} {
    box values 19470 0 21342 52140
} else {
    box values -200 25280 42900 27255
}
flatten -nolabels -dobox $strip
load $strip
save $work/$strip.mag
select top cell

extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice extresist off
ext2spice -o $work/${strip}_c.spice

# A word line carries only gates and so has no drive point, which leaves extresist only the bit lines
extresist tolerance 0.001
extresist all
ext2spice extresist on
ext2spice -o $work/${strip}_rc.spice
quit -noprompt
