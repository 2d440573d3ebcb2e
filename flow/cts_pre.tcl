# SRAM clock gates off the tree
# Every macro clock pin hangs on a clock gate of its own port. The tree builder would put the twenty gates on a tree
# of their own, balanced apart from the registers, so their clock pins are taken off here and hung on the register
# tree once it stands (flow/sram_clock.tcl). Each entry is the macro pin, its gate and the net above the gate.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach name {clk0 clk1} {
        set pin [$inst findITerm $name]
        set gate ""
        foreach driver [[$pin getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
            utl::error FLW 940 "[$inst getName]/$name is not driven by a clock gate"
        }
        set input [$gate findITerm CLK]
        lappend ::sram_clock_pins $pin $gate [$input getNet]
        $input disconnect
    }
}
utl::info FLW 941 "SRAM clock gates off the tree: [expr {[llength $::sram_clock_pins] / 3}]"

# Gates beside their pins
# The gate drives only its pin through a few microns, and the branch's long wire ends at the gate's clock input.
# With that load sdlclkp_4 was at most 5 ps faster than sdlclkp_2 at the slow corner and 8 ps at the fast one, so
# the smaller gate is kept. Each gate's enable gets a buffer of its own beside it, so that the wire to the gate
# does not load the net that reaches the chip select (review R15).
set sram_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]
set sram_enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set gap [expr {round(3 * $units)}]
set index 0
foreach {pin gate net} $::sram_clock_pins {
    $gate swapMaster $sram_gate_master
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set gate_y [expr {[$box yMin] - $gap - $height}]
    } else {
        set gate_y [expr {[$box yMax] + $gap}]
    }
    $gate setLocation [expr {$x - $width / 2}] $gate_y
    $gate setPlacementStatus PLACED

    set enable [$gate findITerm GATE]
    set source [$enable getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] $sram_enable_master sram_gate_enable_buffer_$index]
    set own [odb::dbNet_create [ord::get_db_block] sram_gate_enable_$index]
    $enable disconnect
    $enable connect $own
    [$buffer findITerm X] connect $own
    [$buffer findITerm A] connect $source
    $buffer setLocation [expr {$x + $width / 2 + $gap}] $gate_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr index
}

source $::env(PROJECT)/flow/tie_padding.tcl
