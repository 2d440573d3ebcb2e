# Spare flops on the clock tree
# Each spare flop leaves its tie net for the leaf net of the clk tree whose nearest register lies closest to it, so
# that the leaf's wire grows by a few microns only. The leaf buffers were sized without them, so a leaf driver that
# takes two spare flops or more grows one size for each two: six on one clkbuf_2 leaf gave its four registers 184 ps
# of clock slew at the typical corner. Sending spares to leaves further away instead stretched wires to 240 um. Only leaves with no
# clock gate between them and the clk port count, since a spare flop behind a gate would miss every load while the
# gate is shut.

namespace eval spare_clock {
    variable block [ord::get_db_block]
}

# Driver of a net's clock: the port's name or the driving instance
proc spare_clock::driver {net} {
    foreach pin [$net getBTerms] {
        return [list port [$pin getName]]
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [list cell [$pin getInst]]
        }
    }
    return [list none ""]
}

# Whether a net's clock comes from the clk port through buffers and inverters alone
proc spare_clock::ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver $net] kind driver
        if {$kind eq "port"} {
            return [expr {$driver eq "clk"}]
        }
        if {$kind ne "cell"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|clkinv)} $master]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Clock pins of the registers on the ungated clk leaves: {x y net}
proc spare_clock::leaves {} {
    variable block
    set found {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
        if {![ungated $net]} continue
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
    set taken {}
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
        dict incr taken [$best getName]
        $tie_net setDoNotTouch 1
        $inst setDoNotTouch 1
        incr count
        set farthest [expr {max($farthest, $distance)}]
    }
    upsize $taken
    utl::info FLW 965 "spare flops on clk leaves: $count, farthest [format %.1f [expr {double($farthest) / [$block getDbUnitsPerMicron]}]] um from a register of its leaf"
}

# Leaf drivers one size larger for each two spare flops they took, then legalized
proc spare_clock::upsize {taken} {
    variable block
    set sizes {1 2 4 8 16}
    set grown 0
    dict for {name spares} $taken {
        set steps [expr {$spares / 2}]
        if {$steps == 0} continue
        set driver [lindex [driver [$block findNet $name]] 1]
        set master [[$driver getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|buf|inv)_)(\d+)$} $master -> family size]} {
            utl::error FLW 967 "leaf $name is driven by $master, which has no larger size here"
        }
        set index [lsearch -exact $sizes $size]
        if {$index < 0} {
            set index [llength [lmap value $sizes { if {$value < $size} { set value } else { continue } }]]
        }
        set larger [lindex $sizes [expr {min($index + $steps, [llength $sizes] - 1)}]]
        set new [[ord::get_db] findMaster $family$larger]
        if {$new eq "NULL"} {
            utl::error FLW 967 "no cell $family$larger for leaf $name"
        }
        $driver setDoNotTouch 0
        $driver swapMaster $new
        incr grown
    }
    if {$grown} {
        detailed_placement
    }
    utl::info FLW 968 "leaf drivers grown for spare flops: $grown"
}

# Check: no spare flop behind a clock gate
proc spare_clock::check {} {
    variable block
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} continue
        if {![ungated [[$inst findITerm CLK] getNet]]} {
            utl::error FLW 966 "spare flop [$inst getName] is not on an ungated leaf of clk"
        }
    }
}

spare_clock::hang
spare_clock::check
