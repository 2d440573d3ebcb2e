# Buffer tree on scan_en
# The enable reaches every scan flop and clock gate. Left to repair, its one net became a chain of 21 buffers, so
# the tree is built here from clusters of nearby pins, level by level, before repair sizes it.

namespace eval scan_enable_tree {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable leaf_size 24
    variable branch_size 12
}

# Items are {x y object}; split along the wider spread at the median until each group is small enough
proc scan_enable_tree::clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

proc scan_enable_tree::centre {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
    list $x $y
}

proc scan_enable_tree::pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# A buffer at the centre of its loads, which it drives through a new net
proc scan_enable_tree::buffer {level index master loads} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$inst findITerm X] connect $net
    foreach load $loads {
        set pin [lindex $load 2]
        $pin disconnect
        $pin connect $net
    }
    lassign [centre $loads] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y [$inst findITerm A]]
}

# Loads of the enable, through the buffers and inverter pairs that placement has put on it already, which go
proc scan_enable_tree::loads {net {inverted 0}} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|bufbuf|inv|bufinv|invlp)_} $master -> clock kind]} {
            set upright [expr {$kind in {buf bufbuf}}]
            set output [[$inst findITerm [expr {$upright ? "X" : "Y"}]] getNet]
            lappend found {*}[loads $output [expr {$inverted ^ !$upright}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            utl::error FLW 930 "scan_en reaches [$inst getName] ($master) inverted"
        } else {
            lappend found [list {*}[pin_location $pin] $pin]
        }
    }
    return $found
}
set scan_enable_tree::root [[$scan_enable_tree::block findBTerm scan_en] getNet]
set scan_enable_tree::items [scan_enable_tree::loads $scan_enable_tree::root]
set scan_enable_tree::pins [llength $scan_enable_tree::items]

# Leaves, then branches, until the port drives one group
set scan_enable_tree::level 0
set scan_enable_tree::size $scan_enable_tree::leaf_size
set scan_enable_tree::master sky130_fd_sc_hd__buf_4
while {[llength $scan_enable_tree::items] > $scan_enable_tree::branch_size} {
    set next {}
    set index 0
    foreach group [scan_enable_tree::clusters $scan_enable_tree::items $scan_enable_tree::size] {
        lappend next [scan_enable_tree::buffer $scan_enable_tree::level $index $scan_enable_tree::master $group]
        incr index
    }
    utl::info FLW 931 "scan enable tree: level $scan_enable_tree::level has $index buffers"
    set scan_enable_tree::items $next
    set scan_enable_tree::size $scan_enable_tree::branch_size
    set scan_enable_tree::master sky130_fd_sc_hd__buf_8
    incr scan_enable_tree::level
}
foreach item $scan_enable_tree::items {
    [lindex $item 2] connect $scan_enable_tree::root
}
global_connect
utl::info FLW 932 "scan enable tree: $scan_enable_tree::pins pins under $scan_enable_tree::level levels"
