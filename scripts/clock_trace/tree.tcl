# Levels, cells and latest branch of the clk tree on a database after the clock tree stage

foreach name {TREE_DB TREE_SDC LIB_FILES RC_SCRIPT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(TREE_DB)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { return 1 }
    regexp {__s?e?df|__s?e?dl[xr]} [$master getName]
}

proc microns {value} {
    global units
    format %.1f [expr {double($value) / $units}]
}

proc net_length {net} {
    set box [$net getTermBBox]
    expr {[$box dx] + [$box dy]}
}

proc value_or_zero {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return 0
}

proc fanout {net} {
    llength [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
}

# Arrival of the edge that the port's rising edge gives at a pin, behind an odd or even count of inverters
proc arrival {pin_name {edge rise}} {
    get_property [get_pins $pin_name] arrival_max_$edge
}

proc other {edge} {
    expr {$edge eq "rise" ? "fall" : "rise"}
}

# Walk the tree from the port
# Each net gets the level of its driver (the port's net is level 0). Sinks are register and macro clock pins.
set root [[$block findBTerm clk] getNet]
set level_of [dict create [$root getName] 0]
set parent [dict create]
set frontier [list $root]
set registers {}
set level_cells [dict create]
set level_masters [dict create]
set level_wire [dict create]
set level_sinks [dict create]
set level_nets [dict create]
set level_leaves [dict create]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set level [dict get $level_of [$net getName]]
    dict incr level_nets $level
    dict set level_wire $level [expr {[value_or_zero $level_wire $level] + [net_length $net]}]
    set leaf 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_register $inst]} {
            dict incr level_sinks $level
            lappend registers [list $pin $net]
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[dict exists $level_of [$next getName]]} continue
            dict set level_of [$next getName] [expr {$level + 1}]
            dict set parent [$next getName] [list $pin $output $net]
            dict incr level_cells [expr {$level + 1}]
            dict incr level_masters "[expr {$level + 1}] [[$inst getMaster] getName]"
            lappend frontier $next
        }
    }
    if {$leaf} {
        dict incr level_leaves $level
    }
}

# Tree by level
puts "level nets cells registers wire_um nets_to_registers registers_per_net"
foreach level [lsort -integer [dict keys $level_nets]] {
    set nets [dict get $level_nets $level]
    set sinks [value_or_zero $level_sinks $level]
    set leaves [value_or_zero $level_leaves $level]
    puts [format "%d %d %d %d %.0f %d %.1f" $level $nets [value_or_zero $level_cells $level] $sinks \
        [expr {double([dict get $level_wire $level]) / $units}] $leaves [expr {double($sinks) / max($leaves, 1)}]]
}

# Cells of the tree by master
set masters [dict create]
dict for {key count} $level_masters {
    dict incr masters [lindex $key 1] $count
}
foreach master [lsort [dict keys $masters]] {
    puts "cell $master [dict get $masters $master]"
}
puts "cells [tcl::mathop::+ {*}[dict values $masters]]"

# Latest register outside the capture groups and the spares
# The capture registers are clocked late on purpose behind their own delay cells, so they are listed apart.
set latest ""
set latest_arrival -1
set capture_latest -1
set count 0
set total 0.0
foreach entry $registers {
    lassign $entry pin net
    set inst [$pin getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    if {[string match spare_* [$inst getName]]} continue
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    set time [arrival $name]
    if {[string match capture_clock* [$net getName]]} {
        set capture_latest [expr {max($capture_latest, $time)}]
        continue
    }
    incr count
    set total [expr {$total + $time}]
    if {$time > $latest_arrival} {
        set latest_arrival $time
        set latest $entry
    }
}
puts [format "registers %d mean %.3f latest %.3f capture_latest %.3f" $count [expr {$total / $count}] \
    $latest_arrival $capture_latest]

# Latest branch, port to register
# Each line is one stage: the cell that drives the net, its delay, then the net's delay and length to the next pin.
lassign $latest pin net
set stages {}
set edge rise
while {1} {
    set sink "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {![dict exists $parent [$net getName]]} {
        lappend stages [list clk port 0.0 [arrival $sink $edge] [net_length $net] $net $sink $edge]
        break
    }
    lassign [dict get $parent [$net getName]] input output upper
    set inst [$input getInst]
    set input_edge [expr {[string match *inv* [[$inst getMaster] getName]] ? [other $edge] : $edge}]
    set input_name "[$inst getName]/[[$input getMTerm] getName]"
    set output_name "[$inst getName]/[[$output getMTerm] getName]"
    set cell_delay [expr {[arrival $output_name $edge] - [arrival $input_name $input_edge]}]
    set wire_delay [expr {[arrival $sink $edge] - [arrival $output_name $edge]}]
    lassign [$output getAvgXY] - driver_x driver_y
    lassign [$pin getAvgXY] - sink_x sink_y
    lappend stages [list [$inst getName] [[$inst getMaster] getName] $cell_delay $wire_delay \
        [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}] $net $sink $edge [net_length $net]]
    set pin $input
    set net $upper
    set edge $input_edge
}
lassign $latest pin
puts "latest [[$pin getInst] getName] [[[$pin getInst] getMaster] getName]"
puts "stage cell master cell_ns wire_ns reach_um net_um fanout arrival_ns"
set index 0
foreach stage [lreverse $stages] {
    lassign $stage name master cell_delay wire_delay reach net sink edge length
    if {$length eq ""} { set length $reach }
    puts [format "%d %s %s %.3f %.3f %s %s %d %.3f" $index $name $master $cell_delay $wire_delay [microns $reach] \
        [microns $length] [fanout $net] [arrival $sink $edge]]
    incr index
}
