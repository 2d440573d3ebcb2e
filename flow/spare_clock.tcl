# Spare flops on the clock tree
# Each spare flop leaves its tie net for the leaf net of the clk tree whose nearest register lies closest to it, so
# that the leaf's wire grows by a few microns only. The leaf buffers were sized without them.

namespace eval spare_clock {
    variable block [ord::get_db_block]
}

# Clock pins of the registers on the clk leaves: {x y net}
proc spare_clock::leaves {} {
    variable block
    set found {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} continue
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK" && [$pin isInputSignal]} {
                lassign [[$pin getInst] getLocation] x y
                lappend found [list $x $y $net]
            }
        }
    }
    return $found
}

proc spare_clock::hang {} {
    variable block
    set leaves [leaves]
    if {[llength $leaves] == 0} {
        utl::error FLW 964 "no leaf net of the clk tree"
    }
    set count 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set best ""
        set distance 1e18
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y net
            set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $net
            }
        }
        set pin [$inst findITerm CLK]
        set tie_net [$pin getNet]
        $inst setDoNotTouch 0
        $tie_net setDoNotTouch 0
        $pin disconnect
        $pin connect $best
        $tie_net setDoNotTouch 1
        $inst setDoNotTouch 1
        incr count
        set farthest [expr {max($farthest, $distance)}]
    }
    utl::info FLW 965 "spare flops on clk leaves: $count, farthest [format %.1f [expr {double($farthest) / [$block getDbUnitsPerMicron]}]] um from a register of its leaf"
}

spare_clock::hang
