# SRAM clock pins off the tree
# The tree builder would put the ten macros on a tree of their own, balanced apart from the registers. Their clock
# pins are taken off here and hung on the register tree once it stands (flow/sram_clock.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach name {clk0 clk1} {
        set pin [$inst findITerm $name]
        lappend ::sram_clock_pins $pin [$pin getNet]
        $pin disconnect
    }
}
utl::info FLW 941 "SRAM clock pins off the tree: [expr {[llength $::sram_clock_pins] / 2}]"

source $::env(PROJECT)/flow/tie_padding.tcl
