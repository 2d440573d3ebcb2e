# Spare cells for a metal-only ECO
# Clusters of spares, each with its own tie cell, go where the logic is densest and at the mouths of the SRAM
# channels, where the buses leave. They are placed here, after global placement, so that detailed placement
# legalizes them among the logic. Every input is tied low. The spare flops' clocks are tied too until the tree is
# built, so that the tree is not stretched to reach them (flow/spare_clock.tcl then hangs each on its nearest leaf).
# The channel mouths lie too far from any clock leaf for a flop, so their clusters take a second buffer instead,
# and elsewhere the flop stands beside the nearest ungated clk register rather than in its cluster.
# Spares and their tie nets are kept from repair by the do-not-touch flag.

namespace eval spare_cells {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable units [[ord::get_db_block] getDbUnitsPerMicron]
    variable share 0.01
    variable tile_um 150
    variable mix {
        inv sky130_fd_sc_hd__inv_2
        inv sky130_fd_sc_hd__inv_2
        buf sky130_fd_sc_hd__buf_2
        nand sky130_fd_sc_hd__nand2_2
        nand sky130_fd_sc_hd__nand2_2
        nor sky130_fd_sc_hd__nor2_2
        mux sky130_fd_sc_hd__mux2_2
        flop sky130_fd_sc_hd__sdfxtp_1
    }
    variable mouth_mix {
        inv sky130_fd_sc_hd__inv_2
        inv sky130_fd_sc_hd__inv_2
        buf sky130_fd_sc_hd__buf_2
        nand sky130_fd_sc_hd__nand2_2
        nand sky130_fd_sc_hd__nand2_2
        nor sky130_fd_sc_hd__nor2_2
        mux sky130_fd_sc_hd__mux2_2
        buf sky130_fd_sc_hd__buf_4
    }
}

proc spare_cells::is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    expr {![string match *tapvpwrvgnd* [$master getName]]}
}

# Logic cells counted per tile: {tile {count sum_x sum_y}}
proc spare_cells::tiles {} {
    variable block
    variable units
    variable tile_um
    set size [expr {$tile_um * $units}]
    set tiles {}
    foreach inst [$block getInsts] {
        if {![is_logic $inst]} continue
        lassign [$inst getLocation] x y
        set key [list [expr {$x / $size}] [expr {$y / $size}]]
        if {[dict exists $tiles $key]} {
            lassign [dict get $tiles $key] count sum_x sum_y
        } else {
            lassign {0 0 0} count sum_x sum_y
        }
        dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    return $tiles
}

# Mouths of the vertical channels above the upper macro row, and the same channels between the rows
proc spare_cells::mouths {} {
    variable block
    variable units
    set core [$block getCoreArea]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
    set bottoms [lsort -integer [dict keys $rows]]
    if {[llength $bottoms] != 2} {
        utl::error FLW 960 "expected two macro rows, found [llength $bottoms]"
    }
    set lower [dict get $rows [lindex $bottoms 0]]
    set upper [dict get $rows [lindex $bottoms 1]]
    set lower_top [tcl::mathfunc::max {*}[lmap box $lower { $box yMax }]]
    set upper_top [tcl::mathfunc::max {*}[lmap box $upper { $box yMax }]]
    set between [expr {($lower_top + [lindex $bottoms 1]) / 2}]
    set above [expr {$upper_top + 30 * $units}]

    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $upper]
    set edges [list [$core xMin]]
    foreach box $boxes {
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$core xMax]
    set points {}
    foreach {left right} $edges {
        set x [expr {($left + $right) / 2}]
        lappend points [list $x $above] [list $x $between]
    }
    return $points
}

proc spare_cells::add {name master x y tie_net} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $tie_net
        }
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return [[$inst getMaster] getWidth]
}

# Registers on the clk root, ungated, by location, so that each spare flop can stand beside one and later share
# its clock leaf
proc spare_cells::registers {} {
    variable block
    variable registers
    if {[info exists registers]} {
        return $registers
    }
    set registers {}
    set root [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] ne $root} continue
        if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
        lappend registers [$inst getLocation]
    }
    return $registers
}

proc spare_cells::nearest_register {x y} {
    set best [list $x $y]
    set distance 1e18
    foreach location [registers] {
        lassign $location register_x register_y
        set d [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $location
        }
    }
    return $best
}

# One cluster: a tie cell and the mix, side by side from the point given, the flop beside the nearest register
proc spare_cells::cluster {index x y mix} {
    variable block
    variable db
    set label [format c%02d $index]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${label}_tie]
    set tie_net [odb::dbNet_create $block spare_${label}_low]
    [$tie findITerm LO] connect $tie_net
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    set counts {}
    foreach {kind master} $mix {
        dict incr counts $kind
        set name spare_${label}_${kind}_[dict get $counts $kind]
        if {$kind eq "flop"} {
            add $name $master {*}[nearest_register $x $y] $tie_net
        } else {
            set x [expr {$x + [add $name $master $x $y $tie_net]}]
        }
    }
    $tie_net setDoNotTouch 1
}

proc spare_cells::place {} {
    variable block
    variable share
    variable mix
    variable mouth_mix
    set logic 0
    foreach inst [$block getInsts] {
        if {[is_logic $inst]} { incr logic }
    }
    set per_cluster [expr {[llength $mix] / 2}]
    set clusters [expr {int(ceil($share * $logic / $per_cluster))}]

    set points [mouths]
    set mouth_count [llength $points]
    set wanted [expr {$clusters - $mouth_count}]
    set tiles {}
    dict for {key value} [tiles] {
        lappend tiles $value
    }
    if {[llength $tiles] < $wanted} {
        utl::error FLW 962 "only [llength $tiles] tiles hold logic for $wanted clusters"
    }
    foreach tile [lrange [lsort -integer -decreasing -index 0 $tiles] 0 [expr {$wanted - 1}]] {
        lassign $tile count sum_x sum_y
        lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    set index 0
    foreach point $points {
        cluster $index {*}$point [expr {$index < $mouth_count ? $mouth_mix : $mix}]
        incr index
    }
    global_connect
    utl::info FLW 963 "spare cells: $index clusters of $per_cluster, [expr {$index * $per_cluster}] spares for $logic logic cells"
}

spare_cells::place
