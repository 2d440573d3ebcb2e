# SRAM clock branches
# Read data leaves a macro after the falling edge and has half a cycle to reach the mux's capture registers, so
# every macro clock pin must arrive no later than those registers. Each pin hangs on its port's clock gate, whose
# clock input was taken off before the tree was built (flow/cts_pre.tcl). Each macro column now gets a branch of its
# own, down the channel beside it, which drives the gates' clock inputs. Each branch then hangs, through a tap
# buffer, on the clock net that brings its pins, through the gates, closest to the capture registers' earliest
# arrival without passing it, at both corners. The step fails if no net does. It also fails where a capture register
# clocks so long after its macro's pin that the next read's change of dout reaches it within its hold
# (flow/sram_valid.tcl).

namespace eval sram_clock {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable units [[ord::get_db_block] getDbUnitsPerMicron]
    variable margin 0.02
    variable slew_limit 0.5
    variable reach [expr {3200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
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
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
}

proc sram_clock::scenes {} {
    lmap scene [sta::scenes] { $scene name }
}

# Repeaters for the wire from a driver to a hub, one for each 700 um beyond the first
proc sram_clock::stretch {driver hub} {
    variable units
    lassign [$driver getLocation] dx dy
    lassign [$hub getLocation] hx hy
    expr {min(3, int((abs($dx - $hx) + abs($dy - $hy)) / (700.0 * $units)))}
}

# Tap beside the driver, then the first count repeaters evenly along the way to the hub; returns those used
proc sram_clock::chain {tap repeaters count hub} {
    foreach repeater $repeaters {
        [$repeater findITerm A] disconnect
    }
    [$hub findITerm A] disconnect
    lassign [$hub getLocation] hx hy
    set used [lrange $repeaters 0 [expr {$count - 1}]]
    set previous $tap
    set step 1
    foreach repeater $used {
        lassign [$tap getLocation] tx ty
        set share [expr {double($step) / ($count + 1)}]
        $repeater setLocation [expr {round($tx + $share * ($hx - $tx))}] [expr {round($ty + $share * ($hy - $ty))}]
        [$repeater findITerm A] connect [output $previous]
        set previous $repeater
        incr step
    }
    [$hub findITerm A] connect [output $previous]
    return $used
}

proc sram_clock::range {first last} {
    set values {}
    for {set i $first} {$i < $last} {incr i} {
        lappend values $i
    }
    return $values
}

# Hang a hub's branch on a driver's net and time it: {fits, latest pin at the slow corner, most late at any corner}
proc sram_clock::try {tap repeaters hub pins driver} {
    variable margin
    variable slew_limit
    variable slow
    set input [$tap findITerm A]
    $input disconnect
    $tap setLocation {*}[$driver getLocation]
    set used [chain $tap $repeaters [stretch $driver $hub] $hub]
    $input connect [output $driver]
    estimate_parasitics -placement
    set fits 1
    foreach buffer [concat $used $hub] {
        if {[get_property [get_pins [$buffer getName]/A] slew_max] > $slew_limit} { set fits 0 }
    }
    set over -1e9
    foreach corner [scenes] {
        set latest [latest_pin $pins $corner]
        set first [earliest_capture $corner]
        set over [expr {max($over, $latest - $first)}]
        if {$latest > $first - $margin} { set fits 0 }
        if {$corner eq $slow} { set time $latest }
    }
    $input disconnect
    list $fits $time $over
}

# Arrival of clk at a pin at a corner, midway between early and late
proc sram_clock::arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Macros by column, and the root net that the gates were on
set sram_clock::columns {}
set sram_clock::gates {}
set sram_clock::root ""
foreach {pin gate net} $::sram_clock_pins {
    if {$sram_clock::root eq ""} {
        set sram_clock::root $net
    } elseif {$net ne $sram_clock::root} {
        utl::error FLW 942 "SRAM clock gates were on [$sram_clock::root getName] and [$net getName]"
    }
    dict set sram_clock::gates $pin $gate
    set box [[$pin getInst] getBBox]
    dict lappend sram_clock::columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}

# Branch of each column, down the channel west of its macros
# The hub stands at the channel's top and drives a buffer between the rows, which drives one under the lower row.
# Each clk0 sits at its macro's west end, and its gate hangs on the buffer below it. Each clk1 sits 450 um further
# east, at the far end of the north face, and its gate gets a buffer of its own beside the hub or the middle buffer.
# With the hub driving that wire and the channel together, the upper row's clk1 read 0.64 ns of slew at the slow
# corner, against the constraints' 0.75 ns.
set sram_clock::gap [expr {3 * $sram_clock::units}]
set sram_clock::hubs {}
set column 0
foreach x [lsort -integer [dict keys $sram_clock::columns]] {
    set pins [dict get $sram_clock::columns $x]
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [lsort -unique [lmap pin $pins { [$pin getInst] getBBox }]]]
    lassign $boxes lower upper
    set channel [expr {[$lower xMin] - 30 * $sram_clock::units}]
    set east [expr {[$lower xMin] - 15 * $sram_clock::units}]
    set top [expr {[$upper yMax] + 4 * $sram_clock::gap}]
    set between [expr {([$lower yMax] + [$upper yMin]) / 2}]
    set hub [sram_clock::buffer sram_clock_hub_$column sky130_fd_sc_hd__clkbuf_16 $channel $top]
    set middle [sram_clock::buffer sram_clock_middle_$column sky130_fd_sc_hd__clkbuf_16 $channel $between]
    set bottom [sram_clock::buffer sram_clock_bottom_$column sky130_fd_sc_hd__clkbuf_16 $channel [expr {[$lower yMin] / 2}]]
    set upper_read [sram_clock::buffer sram_clock_upper_read_$column sky130_fd_sc_hd__clkbuf_16 $east $top]
    set lower_read [sram_clock::buffer sram_clock_lower_read_$column sky130_fd_sc_hd__clkbuf_16 $east $between]
    [$middle findITerm A] connect [sram_clock::output $hub]
    [$upper_read findITerm A] connect [sram_clock::output $hub]
    [$bottom findITerm A] connect [sram_clock::output $middle]
    [$lower_read findITerm A] connect [sram_clock::output $middle]
    foreach pin $pins {
        set inst [$pin getInst]
        set clock0 [expr {[$pin getMTerm] eq [[$inst getMaster] findMTerm clk0]}]
        set upper_row [expr {[[$inst getBBox] yMin] == [$upper yMin]}]
        if {$upper_row} {
            set source [expr {$clock0 ? $middle : $upper_read}]
        } else {
            set source [expr {$clock0 ? $bottom : $lower_read}]
        }
        [[dict get $sram_clock::gates $pin] findITerm CLK] connect [sram_clock::output $source]
    }
    dict set sram_clock::hubs $hub $pins
    incr column
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Capture registers: every register that an SRAM's read data reaches
set sram_clock::macros [get_cells [lsort -unique [lmap {pin gate net} $::sram_clock_pins { [$pin getInst] getName }]]]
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

# Capture registers later by delay buffers
# The trunk of the register tree starts at the clock port on the west edge, so the branch to the eastern column
# cannot reach its pins before the capture registers at the fast corner, where the branch's wires weigh most.
# The capture registers take only read data, whose path has half a cycle, so clocking them later costs no
# hold and gives that path the same time again. The flow's configuration names the delay cells, in order from the
# registers' buffer back towards the tree.
set sram_clock::by_net {}
foreach pin $sram_clock::capture {
    dict lappend sram_clock::by_net [get_full_name [get_nets -of_objects $pin]] $pin
}

# A delay and a clkbuf_8 drive at most 8 of them, split by place. With all of a leaf's 22 registers on one, their
# clock pins read up to 139 ps of slew at the typical corner after extraction, against sign-off's 150 ps. Groups taken
# in order from west to east put a register 300 um south of its group on the first layout of the gated design, which
# read 154 ps, so each clock net's registers are split at the median of their wider spread until a group is small
# enough and lies within 100 um.
set sram_clock::group_size 8
set sram_clock::delays {}

# Items are {x y pin}
proc sram_clock::groups {items size} {
    variable units
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= 100 * $units)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]
}

dict for {net pins} $sram_clock::by_net {
    set items [lmap pin $pins { concat [[$sram_clock::block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] [list $pin] }]
    foreach items [sram_clock::groups $items $sram_clock::group_size] {
        set group [lmap item $items { lindex $item 2 }]
        set drive [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $group -buffer_name capture_clock -net_name capture_clock]
        lappend sram_clock::delays [get_full_name $drive]
        set load [get_pins [get_full_name $drive]/A]
        foreach cell $::env(SRAM_CAPTURE_DELAYS) {
            set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins $load -buffer_name capture_delay \
                -net_name capture_delay]
            lappend sram_clock::delays [get_full_name $delay]
            set load [get_pins [get_full_name $delay]/A]
        }
    }
}
set_dont_touch [get_cells $sram_clock::delays]
estimate_parasitics -placement
utl::info FLW 948 "capture registers: [llength $sram_clock::capture] on [dict size $sram_clock::by_net] clock nets, each behind a delay"

# Register tree drivers by place, with their output arrival at the slow corner
set sram_clock::targets {}
foreach corner [sram_clock::scenes] {
    dict set sram_clock::targets $corner [sram_clock::earliest_capture $corner]
}
set sram_clock::slow [lindex [sram_clock::scenes] 0]

# Inverters of the tree count where the clock comes out upright, which the arrival's rising edge tells.
set sram_clock::drivers {}
foreach inst [$sram_clock::block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} continue
    foreach name {X Y} {
        set output [$inst findITerm $name]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$name]
        if {![sta::is_clock $pin]} continue
        set time [sram_clock::arrival $pin $sram_clock::slow]
        if {$time eq ""} continue
        lappend sram_clock::drivers [list $inst $time]
    }
}

# Hang each hub on the tree net that brings its latest pin closest below the capture registers
# The hub is fed through a tap buffer beside the tree's driver, so that the long wire to the hub loads the tap and
# not the tree, with repeaters along the way. The tree's trunk runs east from the clock port, so the eastern hubs reach
# far; the slew into the repeater and the hub is kept well under the constraints' limit, since extraction gave
# 0.2 ns more than the estimate.
set sram_clock::taps {}
set column 0
dict for {hub pins} $sram_clock::hubs {
    lassign [$hub getLocation] hx hy
    set tap [sram_clock::buffer sram_clock_tap_$column sky130_fd_sc_hd__clkbuf_16 $hx $hy]
    set repeaters {}
    for {set i 0} {$i < 3} {incr i} {
        lappend repeaters [sram_clock::buffer sram_clock_repeater_${column}_$i sky130_fd_sc_hd__clkbuf_16 $hx $hy]
    }
    sram_clock::chain $tap $repeaters 0 $hub
    set input [$tap findITerm A]

    # Delay from the tap to the latest pin, with the tap beside the hub
    $input connect $sram_clock::root
    estimate_parasitics -placement
    set branch [expr {[sram_clock::latest_pin $pins $sram_clock::slow] - [sram_clock::arrival [get_pins [$tap getName]/A] $sram_clock::slow]}]
    $input disconnect

    # Clock drivers early enough for that and the wire to the hub, ordered by that estimate
    # The wire is guessed at 0.2 ns a millimetre behind the tap; the guess may be off by 0.6 ns, and candidates are
    # timed.
    set limit [expr {[dict get $sram_clock::targets $sram_clock::slow] - $sram_clock::margin - $branch}]
    set nearby {}
    foreach item $sram_clock::drivers {
        lassign $item inst time
        lassign [$inst getLocation] dx dy
        set distance [expr {abs($dx - $hx) + abs($dy - $hy)}]
        set estimate [expr {$time + 0.2e-3 * $distance / $sram_clock::units}]
        if {$estimate > $limit + 0.6 || $distance > $sram_clock::reach} continue
        lappend nearby [list $estimate $inst]
    }
    set best ""
    set best_time -1e9
    set least_over 1e9
    set ordered [lmap item [lsort -real -index 0 $nearby] { lindex $item 1 }]
    set tried 0

    # Binary search by the estimate for the latest driver that fits, then its next neighbours
    set low 0
    set high [expr {[llength $ordered] - 1}]
    set found -1
    while {$low <= $high} {
        set middle_index [expr {($low + $high) / 2}]
        lassign [sram_clock::try $tap $repeaters $hub $pins [lindex $ordered $middle_index]] fits time over
        incr tried
        set least_over [expr {min($least_over, $over)}]
        if {$fits} {
            set found $middle_index
            set low [expr {$middle_index + 1}]
        } else {
            set high [expr {$middle_index - 1}]
        }
    }
    foreach index [concat $found [sram_clock::range [expr {$found + 1}] [expr {$found + 6}]]] {
        if {$index < 0 || $index >= [llength $ordered]} continue
        set driver [lindex $ordered $index]
        lassign [sram_clock::try $tap $repeaters $hub $pins $driver] fits time over
        incr tried
        set least_over [expr {min($least_over, $over)}]
        if {$fits && $time > $best_time} {
            set best $driver
            set best_time $time
        }
    }
    if {$best eq ""} {
        utl::error FLW 947 [format "no register tree net within reach brings %s's pins before the capture registers: branch %.3f ns, %d tree nets tried, at best %.3f ns after them" [$hub getName] $branch $tried $least_over]
    }
    $tap setLocation {*}[$best getLocation]
    set used [sram_clock::chain $tap $repeaters [sram_clock::stretch $best $hub] $hub]
    $input connect [sram_clock::output $best]
    foreach repeater $repeaters {
        if {$repeater ni $used} {
            odb::dbNet_destroy [sram_clock::output $repeater]
            odb::dbInst_destroy $repeater
        }
    }
    utl::info FLW 946 [format "%s on %s, latest pin at %.3f ns" [$hub getName] [[sram_clock::output $best] getName] $best_time]
    foreach pin $pins {
        dict set sram_clock::taps $pin $tap
    }

    # Later hubs may hang on this branch's tap or repeater
    estimate_parasitics -placement
    foreach buffer [concat $tap $used] {
        lappend sram_clock::drivers [list $buffer [sram_clock::arrival [get_pins [$buffer getName]/X] $sram_clock::slow]]
    }
    incr column
}
detailed_placement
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

# Each pin's way at both corners: the tap's input on the tree, the gate's clock input, its output and the pin
foreach pin [concat {*}[dict values $sram_clock::hubs]] {
    set gate [[dict get $sram_clock::gates $pin] getName]
    set points [list [get_pins [[dict get $sram_clock::taps $pin] getName]/A] [get_pins $gate/CLK] [get_pins $gate/GCLK] \
        [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    set times {}
    foreach corner [sram_clock::scenes] {
        lappend times [join [lmap point $points { format %.3f [sram_clock::arrival $point $corner] }] /]
    }
    utl::info FLW 943 "[[$pin getInst] getName]/[[$pin getMTerm] getName] tap, gate in, gate out, pin: [join $times {, }] ns"
}
if {$sram_clock::late} {
    utl::error FLW 945 "SRAM clock pins arrive after the capture registers"
}

# Check: each gate's enable has a driver of its own, and no chip select shares that driver's input
foreach {pin gate net} $::sram_clock_pins {
    set enable [[$gate findITerm GATE] getNet]
    set driver ""
    foreach term [$enable getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || [llength [$enable getITerms]] != 2} {
        utl::error FLW 949 "[$gate getName]: the enable [$enable getName] has no driver of its own"
    }
    foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach term [[$input getNet] getITerms] {
            if {[string match csb* [[$term getMTerm] getName]]} {
                utl::error FLW 949 "[$gate getName]: the enable's driver [$driver getName] takes a chip select's net"
            }
        }
    }
}

# Check: read data still valid at each capture register
source $::env(PROJECT)/flow/sram_valid.tcl
