# Extract the kit's bit cells as the array uses them, for a comparison with the kit's schematic cells
drc off
crashbackups stop
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
set work [pwd]
path search [concat "+$kit" [path search]]
foreach cell {sky130_fd_bd_sram__openram_dp_cell_1 sky130_fd_bd_sram__openram_dp_cell_replica_1 sky130_fd_bd_sram__openram_dp_cell_dummy_1} {
    load $cell
    # Write the extraction here and not beside the kit's layout
    cellname rename $cell ${cell}_layout
    save $work/${cell}_layout.mag
    load ${cell}_layout
    select top cell
    extract all
    ext2spice lvs
    ext2spice -o $work/${cell}.spice
}
quit -noprompt
