# A column strip at one edge of the kit's array, with a replica column and the two data columns beside it,
# extracted without resistance, for the edge columns' line figures against the middle strip's
drc off
crashbackups stop
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
set work [pwd]
path search [concat "+$kit" [path search]]
load sky130_sram_1kbyte_1rw1r_32x256_8_replica_bitcell_array

# Box in lambda (0.01 um): the row caps, the replica column and the first data columns on the west, the last
# data columns, the replica column and the row caps on the east
set strip $::env(EXTRACT_STRIP)
if {$strip eq "west"} {
    box values 0 0 1450 52140
} else {
    box values 19950 0 21400 52140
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
quit -noprompt
