# SRAM clock branches
# Read data leaves a macro after the falling edge and has half a cycle to reach the mux's capture registers, so
# every macro clock pin must arrive no later than those registers. The pins were taken off before the tree was built
# (flow/cts_pre.tcl). Each macro column now gets a branch of its own, with a buffer beside each of its four clock
# pins. Each branch then hangs on
# the register tree net that brings its pins closest to the capture registers' earliest arrival without passing it,
# at both corners. The step fails if any pin is still later.

namespace eval sram_clock {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable units [[ord::get_db_block] getDbUnitsPerMicron]
    variable margin 0.05
}

proc sram_clock::buffer {name master x y} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc sram_clock::output {inst} {
    [$inst findITerm X] getNet
}

proc sram_clock::scenes {} {
    lmap scene [sta::scenes] { $scene name }
}

# Arrival of clk at a pin at a corner, midway between early and late
proc sram_clock::arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Macros by column, and the root net that the pins were on
set sram_clock::columns {}
set sram_clock::root ""
foreach {pin net} $::sram_clock_pins {
    if {$sram_clock::root eq ""} {
        set sram_clock::root $net
    } elseif {$net ne $sram_clock::root} {
        utl::error FLW 942 "SRAM clock pins were on [$sram_clock::root getName] and [$net getName]"
    }
    set box [[$pin getInst] getBBox]
    dict lappend sram_clock::columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}

# Branch of each column, down the channel west of its macros
# The hub stands at the channel's top, beside the upper row's clk1; a repeater in the channel between the rows
# serves the upper row's clk0 and the lower row's clk1, and one in the channel under the lower row its clk0. No wire
# of the branch is much longer than 480 um.
set sram_clock::gap [expr {3 * $sram_clock::units}]
set sram_clock::hubs {}
set column 0
foreach x [lsort -integer [dict keys $sram_clock::columns]] {
    set pins [dict get $sram_clock::columns $x]
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [lsort -unique [lmap pin $pins { [$pin getInst] getBBox }]]]
    lassign $boxes lower upper
    set channel [expr {[$lower xMin] - 30 * $sram_clock::units}]
    set hub [sram_clock::buffer sram_clock_hub_$column sky130_fd_sc_hd__clkbuf_8 $channel [expr {[$upper yMax] + 4 * $sram_clock::gap}]]
    set middle [sram_clock::buffer sram_clock_middle_$column sky130_fd_sc_hd__clkbuf_8 $channel [expr {([$lower yMax] + [$upper yMin]) / 2}]]
    set bottom [sram_clock::buffer sram_clock_bottom_$column sky130_fd_sc_hd__clkbuf_8 $channel [expr {[$lower yMin] / 2}]]
    [$middle findITerm A] connect [sram_clock::output $hub]
    [$bottom findITerm A] connect [sram_clock::output $middle]
    foreach pin $pins {
        set inst [$pin getInst]
        set box [$inst getBBox]
        lassign [$pin getAvgXY] found px py
        set clock0 [expr {[$pin getMTerm] eq [[$inst getMaster] findMTerm clk0]}]
        set upper_row [expr {[$box yMin] == [$upper yMin]}]
        if {$clock0} {
            set py [expr {[$box yMin] - $sram_clock::gap}]
        } else {
            set py [expr {[$box yMax] + $sram_clock::gap}]
        }
        if {$upper_row && !$clock0} {
            set source $hub
        } elseif {!$upper_row && $clock0} {
            set source $bottom
        } else {
            set source $middle
        }
        set name [string map {. _} [$inst getName]]_[[$pin getMTerm] getName]
        set leaf [sram_clock::buffer sram_clock_$name sky130_fd_sc_hd__clkbuf_4 $px $py]
        [$leaf findITerm A] connect [sram_clock::output $source]
        $pin connect [sram_clock::output $leaf]
    }
    dict set sram_clock::hubs $hub $pins
    incr column
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Capture registers: every register that an SRAM's read data reaches
set sram_clock::macros [get_cells [lsort -unique [lmap {pin net} $::sram_clock_pins { [$pin getInst] getName }]]]
set sram_clock::macro_cell [get_property [lindex $sram_clock::macros 0] ref_name]
set sram_clock::capture {}
foreach endpoint [get_fanout -from [get_pins -of_objects $sram_clock::macros -filter "name =~ dout*"] -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    if {[get_property $cell ref_name] eq $sram_clock::macro_cell} continue
    lappend sram_clock::capture {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
}
set sram_clock::capture [lsort -unique $sram_clock::capture]

proc sram_clock::earliest_capture {corner} {
    variable capture
    tcl::mathfunc::min {*}[lmap pin $capture { arrival $pin $corner }]
}

proc sram_clock::latest_pin {pins corner} {
    tcl::mathfunc::max {*}[lmap pin $pins { arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] $corner }]
}

# Register tree drivers by place, with their output arrival at the slow corner
set sram_clock::targets {}
foreach corner [sram_clock::scenes] {
    dict set sram_clock::targets $corner [sram_clock::earliest_capture $corner]
}
set sram_clock::slow [lindex [sram_clock::scenes] 0]
set sram_clock::drivers {}
foreach inst [$sram_clock::block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![sta::is_clock [get_pins [$inst getName]/X]]} continue
    set time [sram_clock::arrival [get_pins [$inst getName]/X] $sram_clock::slow]
    if {$time eq ""} continue
    lappend sram_clock::drivers [list $inst $time]
}

# Hang each hub on the tree net that brings its latest pin closest below the capture registers
dict for {hub pins} $sram_clock::hubs {
    set input [$hub findITerm A]
    lassign [$hub getLocation] hx hy
    set nearby {}
    foreach item $sram_clock::drivers {
        lassign $item inst time
        if {$time > [dict get $sram_clock::targets $sram_clock::slow] - 1.0} continue
        lassign [$inst getLocation] dx dy
        lappend nearby [list [expr {abs($dx - $hx) + abs($dy - $hy)}] $inst]
    }
    set best ""
    set best_time -1e9
    set earliest ""
    set earliest_time 1e9
    foreach item [lrange [lsort -integer -index 0 $nearby] 0 39] {
        set net [sram_clock::output [lindex $item 1]]
        $input connect $net
        estimate_parasitics -placement
        set fits 1
        foreach corner [sram_clock::scenes] {
            set latest [sram_clock::latest_pin $pins $corner]
            if {$latest > [sram_clock::earliest_capture $corner] - $sram_clock::margin} { set fits 0 }
            if {$corner eq $sram_clock::slow} { set time $latest }
        }
        if {$fits && $time > $best_time} {
            set best $net
            set best_time $time
        }
        if {$time < $earliest_time} {
            set earliest $net
            set earliest_time $time
        }
        $input disconnect
    }
    if {$best eq ""} {
        set best $earliest
    }
    $input connect $best
    utl::info FLW 946 "[$hub getName] on [$best getName]"
}
estimate_parasitics -placement

# Check: every macro clock pin no later than the earliest capture register
set sram_clock::late 0
foreach corner [sram_clock::scenes] {
    set first [sram_clock::earliest_capture $corner]
    set last [sram_clock::latest_pin [concat {*}[dict values $sram_clock::hubs]] $corner]
    utl::info FLW 944 [format "SRAM clock at %s: macros at most %.3f ns, %d capture registers from %.3f ns" \
        $corner $last [llength $sram_clock::capture] $first]
    if {$last > $first} {
        incr sram_clock::late
    }
}
if {$sram_clock::late} {
    utl::error FLW 945 "SRAM clock pins arrive after the capture registers"
}
