# Flat extraction of the macro's periphery and routing, from a copy of the kit's layout in which the
# replica bitcell array is a stand-in that keeps only the ends of its bit and word lines
drc off
crashbackups stop
set layout $::env(EXTRACT_LAYOUT)
set work [pwd]
path search $layout

load sky130_sram_1kbyte_1rw1r_32x256_8
flatten periphery

# Saved here, so that the extraction files go beside it and not into the layout copy
load periphery
save $work/periphery.mag
select top cell

# Capacitance only, for the check against the resistive netlist
extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice extresist off
ext2spice -o $work/periphery_c.spice

# Resistance on every net that extresist finds worth it at this tolerance
extresist tolerance 10
extresist all
ext2spice extresist on
ext2spice -o $work/periphery_rc.spice
quit -noprompt
