# SRAM clock branches
# Read data leaves a macro after the falling edge and has half a cycle to reach its capture registers, and the next
# selected rising edge takes it away again (review R28). Each capture register must therefore clock inside a window
# after its macro's clock pin: at least SRAM_PIN_LEAD after it, and no later than the read data's valid time after it, less
# the register's hold and 0.05 ns, at both corners. Each pin hangs on its port's clock gate, whose clock input was
# taken off before the tree was built (flow/cts_pre.tcl). Each macro column gets a branch of its own, down the
# channel beside it, hung through a tap buffer on a net of the register tree. Each group of capture registers gets a
# delay of its own, chosen from the flow's list. The step stops where no choice of nets and delays puts every group
# inside its windows, and the valid time check (flow/sram_valid.tcl) has the last word. Every figure that the step
# reads comes from the sessions of one corner each (flow/corner_sessions.tcl).

source $::env(PROJECT)/flow/corner_sessions.tcl

namespace eval sram_clock {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable units [[ord::get_db_block] getDbUnitsPerMicron]
    variable margin [expr {[info exists ::env(SRAM_PIN_LEAD)] ? $::env(SRAM_PIN_LEAD) : 0.02}]
    variable slew_limit 0.5
    variable reach [expr {3200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sram_clock::buffer {name master x y} {
    set inst [corner::create $name $master $x $y]
    corner::connect $inst X [corner::create_net ${name}_clock]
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
    corner::names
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
        corner::disconnect $repeater A
    }
    corner::disconnect $hub A
    lassign [$hub getLocation] hx hy
    set used [lrange $repeaters 0 [expr {$count - 1}]]
    set previous $tap
    set step 1
    foreach repeater $used {
        lassign [$tap getLocation] tx ty
        set share [expr {double($step) / ($count + 1)}]
        corner::move $repeater [expr {$tx + $share * ($hx - $tx)}] [expr {$ty + $share * ($hy - $ty)}]
        corner::connect $repeater A [output $previous]
        set previous $repeater
        incr step
    }
    corner::connect $hub A [output $previous]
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
    variable slow
    corner::disconnect $tap A
    corner::move $tap {*}[$driver getLocation]
    set used [chain $tap $repeaters [stretch $driver $hub] $hub]
    corner::connect $tap A [output $driver]
    corner::send {estimate_parasitics -placement}
    set fits [slews_fit [concat $used $hub]]
    set over -1e9
    foreach corner [scenes] {
        set lead [lead $pins $corner]
        set over [expr {max($over, $lead)}]
        if {$lead > -$margin} { set fits 0 }
        if {$corner eq $slow} { set time [latest_pin $pins $corner] }
    }
    corner::disconnect $tap A
    list $fits $time $over
}

# Arrivals of the clock at pins at a corner, midway between early and late, from that corner's session; nothing
# where no rising clock arrives
proc sram_clock::arrivals {pins corner} {
    corner::ask $corner [list session::arrivals [lmap pin $pins { get_full_name $pin }]]
}

proc sram_clock::arrival {pin corner} {
    lindex [arrivals [list $pin] $corner] 0
}

# The same at every corner at once, by corner
proc sram_clock::arrivals_each {pins} {
    corner::ask_each [scenes] [list session::arrivals [lmap pin $pins { get_full_name $pin }]]
}

# The input slew of each buffer within the limit at every corner
proc sram_clock::slews_fit {buffers} {
    variable slew_limit
    set names [lmap buffer $buffers { format %s/A [$buffer getName] }]
    dict for {corner slews} [corner::ask_each [scenes] [list session::slews $names]] {
        foreach slew $slews {
            if {$slew > $slew_limit} {
                return 0
            }
        }
    }
    return 1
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
# east, at the far end of the north face, and its gate gets a buffer of its own. With the hub driving that wire and
# the channel together, the upper row's clk1 read 0.64 ns of slew at the slow corner, against the constraints'
# 0.75 ns. Both rows' clk1 buffers stand beside the middle buffer, which drives them. With the upper one on the hub,
# the upper row's clk1 led the lower row's by 0.43 ns at the slow corner, and the data banks' shared capture
# registers could not sit inside the read data's valid window of both rows.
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
    set upper_read [sram_clock::buffer sram_clock_upper_read_$column sky130_fd_sc_hd__clkbuf_16 $east [expr {$between + $sram_clock::gap}]]
    set lower_read [sram_clock::buffer sram_clock_lower_read_$column sky130_fd_sc_hd__clkbuf_16 $east $between]
    corner::connect $middle A [sram_clock::output $hub]
    corner::connect $upper_read A [sram_clock::output $middle]
    corner::connect $bottom A [sram_clock::output $middle]
    corner::connect $lower_read A [sram_clock::output $middle]
    foreach pin $pins {
        set inst [$pin getInst]
        set clock0 [expr {[$pin getMTerm] eq [[$inst getMaster] findMTerm clk0]}]
        set upper_row [expr {[[$inst getBBox] yMin] == [$upper yMin]}]
        if {$upper_row} {
            set source [expr {$clock0 ? $middle : $upper_read}]
        } else {
            set source [expr {$clock0 ? $bottom : $lower_read}]
        }
        corner::connect [dict get $sram_clock::gates $pin] CLK [sram_clock::output $source]
    }
    dict set sram_clock::hubs $hub $pins
    incr column
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Valid time and register hold as the last check reads them
set ::sram_valid_procedures_only 1
source $::env(PROJECT)/flow/sram_valid.tcl
set ::sram_valid_procedures_only 0

# Capture registers of each macro clock pin: every register that its port's read data reach
set sram_clock::macro_cell [[[[lindex $::sram_clock_pins 0] getInst] getMaster] getName]
set sram_clock::feeds {}
set sram_clock::sources {}
set sram_clock::data {}
foreach {pin gate net} $::sram_clock_pins {
    set clock [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set port [string index [[$pin getMTerm] getName] end]
    set registers {}
    foreach endpoint [get_fanout -from [get_pins [[$pin getInst] getName]/dout$port\[*\]] -endpoints_only -flat] {
        set cell [get_cells -of_objects $endpoint]
        if {[get_property $cell ref_name] eq $sram_clock::macro_cell} continue
        set register [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $register] != 1} continue
        lappend registers $register
        dict lappend sram_clock::data $register $endpoint
        dict lappend sram_clock::sources $register $clock
    }
    if {[llength $registers]} {
        dict set sram_clock::feeds $clock [lsort -unique $registers]
    }
}
set sram_clock::capture [lsort -unique [concat {*}[dict values $sram_clock::feeds]]]
if {[llength $sram_clock::capture] == 0} {
    utl::error FLW 951 "no register takes an SRAM's read data"
}

proc sram_clock::earliest {registers corner} {
    tcl::mathfunc::min {*}[arrivals $registers $corner]
}

proc sram_clock::clock_pin {pin} {
    get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc sram_clock::latest_pin {pins corner} {
    tcl::mathfunc::max {*}[arrivals [lmap pin $pins { clock_pin $pin }] $corner]
}

# Most that a hub's pins arrive after their own capture registers
# A pin whose port reads into no register (port 0 of a data bank) follows the others on its hub.
proc sram_clock::lead {pins corner} {
    variable feeds
    variable capture
    set asked {}
    foreach pin $pins {
        set clock [clock_pin $pin]
        if {[dict exists $feeds $clock]} {
            lappend asked $clock {*}[dict get $feeds $clock]
        }
    }
    if {[llength $asked] == 0} {
        return [expr {[latest_pin $pins $corner] - [earliest $capture $corner]}]
    }
    set times {}
    foreach pin $asked time [arrivals $asked $corner] {
        dict set times $pin $time
    }
    set lead -1e9
    foreach pin $pins {
        set clock [clock_pin $pin]
        if {![dict exists $feeds $clock]} continue
        set first [tcl::mathfunc::min {*}[lmap register [dict get $feeds $clock] { dict get $times $register }]]
        set lead [expr {max($lead, [dict get $times $clock] - $first)}]
    }
    return $lead
}

# Capture groups
# A clkbuf_8 drives at most 8 capture registers, split by place. With all of a leaf's 22 registers on one, their
# clock pins read up to 139 ps of slew at the typical corner after extraction, against sign-off's 150 ps. Groups
# taken in order from west to east put a register 300 um south of its group on the first layout of the gated design,
# which read 154 ps, so each clock net's registers are split at the median of their wider spread until a group is
# small enough and lies within 100 um. Each group's buffer then hangs on the tree through the delay cells that put
# its registers inside the window of every macro that they read.
set sram_clock::group_size 8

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

# Groups never mix registers that read different macros, so that each gets a delay of its own.
set sram_clock::by_net {}
set sram_clock::nets {}
foreach pin $sram_clock::capture {
    set net [get_full_name [get_nets -of_objects $pin]]
    set readers [lsort -unique [lmap clock [dict get $sram_clock::sources $pin] { get_full_name $clock }]]
    dict lappend sram_clock::by_net [list $net $readers] $pin
    dict set sram_clock::nets $net 1
}
set sram_clock::group_count 0
dict for {key pins} $sram_clock::by_net {
    set items [lmap pin $pins { concat [[$sram_clock::block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] [list $pin] }]
    foreach items [sram_clock::groups $items $sram_clock::group_size] {
        set group [lmap item $items { lindex $item 2 }]
        set drive [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $group -buffer_name capture_clock -net_name capture_clock]
        set inst [$sram_clock::block findInst [get_full_name $drive]]
        set index $sram_clock::group_count
        set sram_clock::group_driver($index) $inst
        set sram_clock::group_above($index) [[$inst findITerm A] getNet]
        set sram_clock::group_registers($index) $group
        set sram_clock::group_delays($index) {}
        set sram_clock::group_sources($index) [lsort -unique [concat {*}[lmap pin $group { dict get $sram_clock::sources $pin }]]]
        incr sram_clock::group_count
    }
}
utl::info FLW 948 "capture registers: [llength $sram_clock::capture] on [dict size $sram_clock::nets] clock nets, in $sram_clock::group_count groups"

# Delay options, earliest first; none leaves the group's buffer on the tree, and a plus joins cells in series
set sram_clock::options $::env(SRAM_CAPTURE_DELAYS)
foreach option $sram_clock::options {
    foreach cell [split $option +] {
        if {$option ne "none" && [$sram_clock::db findMaster sky130_fd_sc_hd__$cell] eq "NULL"} {
            utl::error FLW 951 "SRAM capture delay option $option: no cell sky130_fd_sc_hd__$cell"
        }
    }
}

# Put a group's buffer behind the cells of an option, from the tree's side
proc sram_clock::delay {index option} {
    variable group_option
    variable group_driver
    variable group_above
    variable group_delays
    set driver $group_driver($index)
    corner::disconnect $driver A
    foreach inst $group_delays($index) {
        set net [output $inst]
        corner::destroy $inst
        corner::destroy_net $net
    }
    set group_delays($index) {}
    set group_option($index) $option
    set net $group_above($index)
    lassign [$driver getLocation] x y
    if {$option ne "none"} {
        set count 0
        foreach cell [split $option +] {
            set inst [buffer sram_capture_delay_${index}_$count sky130_fd_sc_hd__$cell $x $y]
            corner::connect $inst A $net
            set net [output $inst]
            lappend group_delays($index) $inst
            incr count
        }
    }
    corner::connect $driver A $net
}

proc sram_clock::delay_all {option} {
    variable group_count
    for {set index 0} {$index < $group_count} {incr index} {
        delay $index $option
    }
}

# Register tree drivers by place, with their output arrival at the slow corner
# Inverters of the tree count where the clock comes out upright, which the arrival's rising edge tells. The capture
# groups' own cells are left out, since their delays change below.
sram_clock::delay_all [lindex $sram_clock::options end]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sessions of one corner each from here on
corner::start $::env(OBJECTS_DIR)/4_sram_clock.odb $::env(LOG_DIR)/4_1_cts_sram_clock
set sram_clock::slow [lindex [sram_clock::scenes] 0]
set sram_clock::fast [lindex [sram_clock::scenes] end]
set sram_clock::own {}
for {set index 0} {$index < $sram_clock::group_count} {incr index} {
    dict set sram_clock::own [$sram_clock::group_driver($index) getName] 1
}

# A driver counts only if no clock gate stands between it and the clock port, since a hub below a register gate
# would take that gate's enable onto the macros' clock.
proc sram_clock::ungated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return 0
        }
        set net ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
                break
            }
        }
        if {$net eq ""} {
            return 0
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set inst $driver
    }
    return 0
}

set sram_clock::candidates {}
foreach inst [$sram_clock::block getInsts] {
    if {[string match sram_clock_* [$inst getName]] || [string match sram_capture_* [$inst getName]]} continue
    if {[dict exists $sram_clock::own [$inst getName]]} continue
    foreach name {X Y} {
        set output [$inst findITerm $name]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$name]
        if {![sta::is_clock $pin] || ![sram_clock::ungated $inst]} continue
        lappend sram_clock::candidates $inst $pin
    }
}
set sram_clock::tree_drivers {}
foreach {inst pin} $sram_clock::candidates time [sram_clock::arrivals [lmap {inst pin} $sram_clock::candidates { set pin }] $sram_clock::slow] {
    if {$time eq ""} continue
    lappend sram_clock::tree_drivers [list $inst $time]
}

# Tap and repeaters of each hub, beside the hub until it is hung
set sram_clock::parts {}
set column 0
dict for {hub pins} $sram_clock::hubs {
    lassign [$hub getLocation] hx hy
    set tap [sram_clock::buffer sram_clock_tap_$column sky130_fd_sc_hd__clkbuf_16 $hx $hy]
    set repeaters {}
    for {set i 0} {$i < 3} {incr i} {
        lappend repeaters [sram_clock::buffer sram_clock_repeater_${column}_$i sky130_fd_sc_hd__clkbuf_16 $hx $hy]
    }
    sram_clock::chain $tap $repeaters 0 $hub
    dict set sram_clock::parts $hub [list $tap $repeaters]
    incr column
}

proc sram_clock::unhang {} {
    variable parts
    dict for {hub part} $parts {
        lassign $part tap repeaters
        corner::disconnect $tap A
        chain $tap $repeaters 0 $hub
    }
}

# Hang each hub on the tree net that brings its pins closest below their capture registers; returns why not, if not
# The hub is fed through a tap buffer beside the tree's driver, so that the long wire to the hub loads the tap and
# not the tree, with repeaters along the way. The tree's trunk runs east from the clock port, so the eastern hubs reach
# far; the slew into the repeater and the hub is kept well under the constraints' limit, since extraction gave
# 0.2 ns more than the estimate.
proc sram_clock::hang {} {
    variable hubs
    variable parts
    variable tree_drivers
    variable slow
    variable margin
    variable units
    variable reach
    variable feeds
    variable capture
    variable used
    variable chosen
    set drivers $tree_drivers
    set used {}
    set chosen {}
    dict for {hub pins} $hubs {
        lassign [dict get $parts $hub] tap repeaters
        lassign [$hub getLocation] hx hy

        # Delay from the tap to the latest pin, with the tap beside the hub
        corner::connect $tap A $::sram_clock::root
        corner::send {estimate_parasitics -placement}
        set branch [expr {[latest_pin $pins $slow] - [arrival [get_pins [$tap getName]/A] $slow]}]
        corner::disconnect $tap A

        # Clock drivers early enough for that and the wire to the hub, ordered by that estimate
        # The wire is guessed at 0.2 ns a millimetre behind the tap; the guess may be off by 0.6 ns, and candidates
        # are timed.
        set registers {}
        foreach pin $pins {
            set clock [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            if {[dict exists $feeds $clock]} {
                lappend registers {*}[dict get $feeds $clock]
            }
        }
        if {[llength $registers] == 0} {
            set registers $capture
        }
        set limit [expr {[earliest [lsort -unique $registers] $slow] - $margin - $branch}]
        set nearby {}
        foreach item $drivers {
            lassign $item inst time
            lassign [$inst getLocation] dx dy
            set distance [expr {abs($dx - $hx) + abs($dy - $hy)}]
            set estimate [expr {$time + 0.2e-3 * $distance / $units}]
            if {$estimate > $limit + 0.6 || $distance > $reach} continue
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
            lassign [try $tap $repeaters $hub $pins [lindex $ordered $middle_index]] fits time over
            incr tried
            set least_over [expr {min($least_over, $over)}]
            if {$fits} {
                set found $middle_index
                set low [expr {$middle_index + 1}]
            } else {
                set high [expr {$middle_index - 1}]
            }
        }
        foreach index [concat $found [range [expr {$found + 1}] [expr {$found + 6}]]] {
            if {$index < 0 || $index >= [llength $ordered]} continue
            set driver [lindex $ordered $index]
            lassign [try $tap $repeaters $hub $pins $driver] fits time over
            incr tried
            set least_over [expr {min($least_over, $over)}]
            if {$fits && $time > $best_time} {
                set best $driver
                set best_time $time
            }
        }
        if {$best eq ""} {
            return [format "no register tree net within reach brings %s's pins before their capture registers: branch %.3f ns, %d tree nets tried, at best %.3f ns after them" [$hub getName] $branch $tried $least_over]
        }
        corner::move $tap {*}[$best getLocation]
        set chain [chain $tap $repeaters [stretch $best $hub] $hub]
        corner::connect $tap A [output $best]
        dict set used $hub $chain
        dict set chosen $hub [list $best $best_time]

        # Later hubs may hang on this branch's tap, but not on its repeaters, whose number may change
        corner::send {estimate_parasitics -placement}
        lappend drivers [list $tap [arrival [get_pins [$tap getName]/X] $slow]]
    }
    return ""
}

# Window of a macro clock pin at a corner: {earliest, latest} capture register arrival
# The registers must clock at least the margin after the pin, for the half-cycle read path, and no later than the
# read data's valid time after it, less their hold and SRAM_VALID_MARGIN, which leaves room for what routing adds
# to the capture branches beyond the placement's estimate. The last check keeps review R28's 0.05 ns. The valid time
# is the corner view's rising_edge arc, as the last check reads it.
set sram_clock::valid_margin [expr {[info exists ::env(SRAM_VALID_MARGIN)] ? $::env(SRAM_VALID_MARGIN) : 0.05}]
set sram_clock::valid {}
set sram_clock::hold {}
set sram_clock::pairs {}
foreach register $sram_clock::capture {
    foreach data [dict get $sram_clock::data $register] {
        lappend sram_clock::pairs [list $register $data]
    }
}
dict for {corner holds} [corner::ask_each [sram_clock::scenes] [list session::holds [lmap pair $sram_clock::pairs {
        lmap pin $pair { get_full_name $pin } }]]] {
    foreach pair $sram_clock::pairs check $holds {
        set register [lindex $pair 0]
        if {![dict exists $sram_clock::hold $register $corner] || $check > [dict get $sram_clock::hold $register $corner]} {
            dict set sram_clock::hold $register $corner $check
        }
    }
}

proc sram_clock::hold_of {registers corner} {
    variable hold
    tcl::mathfunc::max {*}[lmap register $registers { dict get $hold $register $corner }]
}

proc sram_clock::bounds {clock pin_time hold corner} {
    variable margin
    variable valid
    variable valid_margin
    list [expr {$pin_time + $margin}] [expr {$pin_time + [dict get $valid [get_full_name $clock] $corner] - $hold - $valid_margin}]
}

# Width of a macro clock pin's window at a corner, whatever the tree
proc sram_clock::width {clock corner} {
    variable margin
    variable valid
    variable valid_margin
    variable feeds
    expr {[dict get $valid [get_full_name $clock] $corner] - [hold_of [dict get $feeds $clock] $corner] - $valid_margin - $margin}
}

# Each group's arrival with each delay, measured once with every group on that delay
proc sram_clock::measure {} {
    variable options
    variable group_count
    variable group_registers
    variable timing
    set pins {}
    for {set index 0} {$index < $group_count} {incr index} {
        lappend pins {*}$group_registers($index)
    }
    foreach option $options {
        delay_all $option
        corner::send {estimate_parasitics -placement}
        dict for {corner times} [arrivals_each $pins] {
            set first 0
            for {set index 0} {$index < $group_count} {incr index} {
                set last [expr {$first + [llength $group_registers($index)] - 1}]
                set group_times [lrange $times $first $last]
                set timing($index,$option,$corner) [list [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times]]
                set first [expr {$last + 1}]
            }
        }
    }
}

# Each group is placed this far inside its window, since its cells move once more when they are made legal.
set sram_clock::settle 0.01

# Each group's delay against the pins as they stand: the latest option inside the window of every macro that the
# group reads, at both corners, or else the one that misses least. Returns {total miss, choices, failing groups}.
# The total adds every macro's and corner's miss of a failing group, not just the worst, so that moving one hub
# counts even where another macro of the same group still misses.
proc sram_clock::cost {} {
    variable settle
    variable options
    variable group_count
    variable group_registers
    variable group_sources
    variable timing
    variable slow
    variable feeds
    set corners [scenes]
    dict for {corner times} [arrivals_each [dict keys $feeds]] {
        foreach clock [dict keys $feeds] time $times {
            set pin_time($clock,$corner) $time
        }
    }
    set total 0
    set choice {}
    set failed {}
    for {set index 0} {$index < $group_count} {incr index} {
        foreach corner $corners {
            set hold [hold_of $group_registers($index) $corner]
            foreach clock $group_sources($index) {
                set bounds($clock,$corner) [bounds $clock $pin_time($clock,$corner) $hold $corner]
            }
        }
        set best ""
        set best_time -1e9
        set fallback ""
        set least_miss 1e9
        foreach option $options {
            set miss -1e9
            set sum 0
            foreach corner $corners {
                lassign $timing($index,$option,$corner) first last
                foreach clock $group_sources($index) {
                    lassign $bounds($clock,$corner) low high
                    set low [expr {$low + $settle}]
                    set high [expr {$high - $settle}]
                    set miss [expr {max($miss, $low - $first, $last - $high)}]
                    set sum [expr {$sum + max(0, $low - $first) + max(0, $last - $high)}]
                }
            }
            set time [lindex $timing($index,$option,$slow) 0]
            if {$miss <= 0 && $time > $best_time} {
                set best $option
                set best_time $time
            }
            if {$miss < $least_miss} {
                set fallback $option
                set least_miss $miss
                set least_sum $sum
            }
        }
        if {$best eq ""} {
            lappend failed [list $index $least_miss]
            set total [expr {$total + $least_sum}]
            set best $fallback
        }
        dict set choice $index $best
    }
    list $total $choice $failed
}

# Move one hub to each tree net near its own, with each size of tap, and keep the one that lowers the total miss
# Only the taps of earlier hubs are offered, so that no two branches hang on each other. Neighbouring tree nets lie
# up to 0.3 ns apart at the slow corner, and the tap's size moves a branch by a few tens of picoseconds between them.
set sram_clock::tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}

proc sram_clock::improve {hub total} {
    variable tap_sizes
    variable parts
    variable tree_drivers
    variable chosen
    variable used
    variable units
    variable reach
    variable slow
    variable hubs
    lassign [dict get $parts $hub] tap repeaters
    lassign [$hub getLocation] hx hy
    set drivers $tree_drivers
    foreach other [dict keys $hubs] {
        if {$other eq $hub} break
        set other_tap [lindex [dict get $parts $other] 0]
        lappend drivers [list $other_tap [arrival [get_pins [$other_tap getName]/X] $slow]]
    }
    set nearby {}
    foreach item $drivers {
        lassign $item inst time
        lassign [$inst getLocation] dx dy
        set distance [expr {abs($dx - $hx) + abs($dy - $hy)}]
        if {$distance > $reach} continue
        lappend nearby [list [expr {$time + 0.2e-3 * $distance / $units}] $inst]
    }
    set ordered [lmap item [lsort -real -index 0 $nearby] { lindex $item 1 }]
    lassign [dict get $chosen $hub] current
    set position [lsearch -exact $ordered $current]
    set best $current
    set best_size [[$tap getMaster] getName]
    set best_total $total
    foreach index [range [expr {$position - 8}] [expr {$position + 9}]] {
        if {$index < 0 || $index >= [llength $ordered]} continue
        set driver [lindex $ordered $index]
        foreach size $tap_sizes {
            if {$driver eq $best && $size eq $best_size} continue
            corner::swap $tap $size
            corner::disconnect $tap A
            corner::move $tap {*}[$driver getLocation]
            set chain [chain $tap $repeaters [stretch $driver $hub] $hub]
            corner::connect $tap A [output $driver]
            corner::send {estimate_parasitics -placement}
            if {![slews_fit [concat $chain $hub]]} continue
            set candidate [lindex [cost] 0]
            if {$candidate < $best_total - 0.001} {
                set best $driver
                set best_size $size
                set best_total $candidate
            }
        }
    }
    corner::swap $tap $best_size
    corner::disconnect $tap A
    corner::move $tap {*}[$best getLocation]
    dict set used $hub [chain $tap $repeaters [stretch $best $hub] $hub]
    corner::connect $tap A [output $best]
    corner::send {estimate_parasitics -placement}
    dict set chosen $hub [list $best [latest_pin [dict get $hubs $hub] $slow]]
    return $best_total
}

# Passes from the latest delay down: hang the hubs with every group on that delay, then take each group's delay
# A later delay lets the hubs hang later, but its cells stretch the slow corner against the fast one far more than
# the tree's buffers and wire do, so an earlier one may fit where a later one does not.
sram_clock::measure
set sram_clock::by_delay {}
foreach option $sram_clock::options {
    set sum 0
    for {set index 0} {$index < $sram_clock::group_count} {incr index} {
        set sum [expr {$sum + [lindex $sram_clock::timing($index,$option,$sram_clock::slow) 0]}]
    }
    lappend sram_clock::by_delay [list $option $sum]
}
set sram_clock::passes {}
set sram_clock::taps {}
foreach base [lmap item [lsort -real -decreasing -index 1 $sram_clock::by_delay] { lindex $item 0 }] {
    set sram_clock::attempt $base
    sram_clock::delay_all $base
    sram_clock::unhang
    set failure [sram_clock::hang]
    if {$failure ne ""} {
        utl::info FLW 954 "capture delay $base while hanging: $failure"
        continue
    }

    # Valid times once the pins have their tree
    if {[dict size $sram_clock::valid] == 0} {
        set names [lmap clock [dict keys $sram_clock::feeds] { get_full_name $clock }]
        dict for {corner times} [corner::ask_each [sram_clock::scenes] [list session::valid_times $names]] {
            foreach name $names time $times {
                dict set sram_clock::valid $name $corner $time
            }
        }
        set narrow {}
        dict for {clock registers} $sram_clock::feeds {
            set widths [lmap corner [sram_clock::scenes] { sram_clock::width $clock $corner }]
            if {[tcl::mathfunc::min {*}$widths] < 0} {
                lappend narrow [format "%s (%s ns wide)" [get_full_name $clock] [join [lmap corner [sram_clock::scenes] width $widths { format "%.3f at %s" $width $corner }] ", "]]
            }
        }
        if {[llength $narrow]} {
            utl::error FLW 950 "[llength $narrow] SRAM clock pins have no window for their capture registers: [join $narrow {; }]"
        }
    }

    lassign [sram_clock::cost] total choice failed
    utl::info FLW 954 [format "capture delay %s while hanging: %d of %d groups fit no delay, %.3f ns missed in all" $base [llength $failed] $sram_clock::group_count $total]
    lappend sram_clock::passes [list $base $total]
    if {[llength $failed] == 0} break
}
if {[llength $sram_clock::passes] == 0} {
    utl::error FLW 947 "no capture delay lets every hub hang before its capture registers; last: $failure"
}

# Where no pass fits, the closest one is hung again and each hub tries the tree nets near its own
if {[llength $failed]} {
    lassign [lindex [lsort -real -index 1 $sram_clock::passes] 0] base total
    if {$base ne $sram_clock::attempt} {
        sram_clock::delay_all $base
        sram_clock::unhang
        sram_clock::hang
    }
    set previous 1e9
    for {set round 0} {$round < 4 && $total > 0 && $total < $previous - 0.001} {incr round} {
        set previous $total
        dict for {hub pins} $sram_clock::hubs {
            set total [sram_clock::improve $hub $total]
            if {$total <= 0} break
        }
        utl::info FLW 954 [format "hubs moved, round %d: %.3f ns missed in all" [expr {$round + 1}] $total]
    }
    lassign [sram_clock::cost] total choice failed
}
dict for {index option} $choice {
    sram_clock::delay $index $option
}

# Hubs on their nets; repeaters that no branch takes go
dict for {hub part} $sram_clock::parts {
    lassign $part tap repeaters
    lassign [dict get $sram_clock::chosen $hub] driver time
    utl::info FLW 946 [format "%s on %s through a %s tap, latest pin at %.3f ns" [$hub getName] [[sram_clock::output $driver] getName] \
        [string map {sky130_fd_sc_hd__ ""} [[$tap getMaster] getName]] $time]
    foreach repeater $repeaters {
        if {$repeater ni [dict get $sram_clock::used $hub]} {
            corner::destroy_net [sram_clock::output $repeater]
            corner::destroy $repeater
        }
    }
    foreach pin [dict get $sram_clock::hubs $hub] {
        dict set sram_clock::taps $pin $tap
    }
}
corner::legalize
corner::send {estimate_parasitics -placement}

# A group's miss with the arrivals as they stand: {worst, latest register arrival at the slow corner}
proc sram_clock::group_miss {index} {
    variable group_registers
    variable group_sources
    variable settle
    variable slow
    set miss -1e9
    set count [llength $group_registers($index)]
    dict for {corner all} [arrivals_each [concat $group_registers($index) $group_sources($index)]] {
        set times [lrange $all 0 [expr {$count - 1}]]
        set hold [hold_of $group_registers($index) $corner]
        foreach clock $group_sources($index) pin_time [lrange $all $count end] {
            lassign [bounds $clock $pin_time $hold $corner] low high
            set miss [expr {max($miss, $low + $settle - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $high + $settle)}]
        }
        if {$corner eq $slow} { set time [tcl::mathfunc::min {*}$times] }
    }
    list $miss $time
}

# Groups that the table placed inside their windows but that miss once legal and with their neighbours' delays in
# place try every delay again where they stand, made legal each time. The table was measured with every group on
# one delay and before the cells were legal, which put groups up to 15 ps off on the first layout.
for {set sweep 0} {$sweep < 3} {incr sweep} {
    set moved 0
    for {set index 0} {$index < $sram_clock::group_count} {incr index} {
        if {[lindex [sram_clock::group_miss $index] 0] <= 0 || [lsearch -exact -index 0 $failed $index] >= 0} continue
        set best ""
        set best_time -1e9
        set fallback ""
        set least_miss 1e9
        foreach option $sram_clock::options {
            sram_clock::delay $index $option
            corner::legalize
            corner::send {estimate_parasitics -placement}
            lassign [sram_clock::group_miss $index] miss time
            if {$miss <= 0 && $time > $best_time} {
                set best $option
                set best_time $time
            }
            if {$miss < $least_miss} {
                set fallback $option
                set least_miss $miss
            }
        }
        if {$best eq ""} {
            set best $fallback
            lappend failed [list $index $least_miss]
        }
        utl::info FLW 954 [format "capture group %d moved to %s where it stands" $index $best]
        sram_clock::delay $index $best
        corner::legalize
        corner::send {estimate_parasitics -placement}
        incr moved
    }
    if {$moved == 0} break
}

set sram_clock::delays {}
for {set index 0} {$index < $sram_clock::group_count} {incr index} {
    lappend sram_clock::delays [$sram_clock::group_driver($index) getName] {*}[lmap inst $sram_clock::group_delays($index) { $inst getName }]
}
set_dont_touch [get_cells $sram_clock::delays]
corner::legalize
corner::send {estimate_parasitics -placement}

# Each macro's capture registers against its window at both corners
foreach clock [dict keys $sram_clock::feeds] {
    set registers [dict get $sram_clock::feeds $clock]
    set options {}
    for {set index 0} {$index < $sram_clock::group_count} {incr index} {
        if {$clock in $sram_clock::group_sources($index)} {
            lappend options $sram_clock::group_option($index)
        }
    }
    set text {}
    dict for {corner times} [sram_clock::arrivals_each [concat [list $clock] $registers]] {
        set pin_time [lindex $times 0]
        set valid [dict get $sram_clock::valid [get_full_name $clock] $corner]
        set lags [lmap time [lrange $times 1 end] { expr {$time - $pin_time} }]
        set above [expr {[tcl::mathfunc::min {*}$lags] - $sram_clock::margin}]
        set below 1e9
        foreach pin $registers lag $lags {
            set room [expr {$valid - [dict get $sram_clock::hold $pin $corner] - $sram_clock::valid_margin - $lag}]
            set below [expr {min($below, $room)}]
        }
        lappend text [format "%s lag %.3f to %.3f ns in a window %.3f ns wide, %.3f ns above it and %.3f ns below it" \
            $corner [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [sram_clock::width $clock $corner] $above $below]
    }
    utl::info FLW 953 "[get_full_name $clock] capture registers behind [join [lsort -unique $options] {, }]: [join $text {, }]"
}

# The step's lags, one corner a session, for the table beside sign-off's
# The room is what a lag may still grow before the tightest register misses review R28's hold as the last check
# reads it, and the hold is the timer's own slack from the pin's read data.
set sram_clock::table [open $::env(REPORTS_DIR)/4_sram_lags.txt w]
puts $sram_clock::table "# Written by the SRAM clock step (flow/sram_clock.tcl) from its sessions of one corner each"
puts $sram_clock::table [join {corner pin registers lag_min lag_max valid room hold} \t]
dict for {corner rows} [corner::ask_each [sram_clock::scenes] {sram_valid::lag_rows $::corner_name}] {
    foreach row $rows {
        puts $sram_clock::table [join [list $corner {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 end] { format %.3f $value }]] \t]
    }
}
close $sram_clock::table

# Stop where a group fits no delay, naming each macro that it reads and the macro's window
if {[llength $failed]} {
    set names {}
    foreach item $failed {
        lassign $item index miss
        foreach clock $sram_clock::group_sources($index) {
            dict set names [get_full_name $clock] [format "%s (%s)" [get_full_name $clock] \
                [join [lmap corner [sram_clock::scenes] { format "%.3f ns wide at %s" [sram_clock::width $clock $corner] $corner }] ", "]]
        }
    }
    set miss [tcl::mathfunc::max {*}[lmap item $failed { lindex $item 1 }]]
    utl::error FLW 950 "no capture delay or hub net puts the capture registers inside the window of [dict size $names] SRAM clock pins, [llength $failed] groups missing by up to [format %.3f $miss] ns: [join [dict values $names] {; }]"
}

# Check: every macro clock pin no later than its own capture registers
set sram_clock::late 0
set sram_clock::all_pins [concat {*}[dict values $sram_clock::hubs]]
foreach corner [sram_clock::scenes] {
    set first [sram_clock::earliest $sram_clock::capture $corner]
    set last [sram_clock::latest_pin $sram_clock::all_pins $corner]
    utl::info FLW 944 [format "SRAM clock at %s: macros at most %.3f ns, %d capture registers from %.3f ns" \
        $corner $last [llength $sram_clock::capture] $first]
    if {[sram_clock::lead $sram_clock::all_pins $corner] > 0} {
        incr sram_clock::late
    }
}

# Each pin's way at both corners: the tap's input on the tree, the gate's clock input, its output and the pin
foreach pin $sram_clock::all_pins {
    set gate [[dict get $sram_clock::gates $pin] getName]
    set points [list [get_pins [[dict get $sram_clock::taps $pin] getName]/A] [get_pins $gate/CLK] [get_pins $gate/GCLK] \
        [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    set times {}
    dict for {corner point_times} [sram_clock::arrivals_each $points] {
        lappend times [join [lmap time $point_times { format %.3f $time }] /]
    }
    utl::info FLW 943 "[[$pin getInst] getName]/[[$pin getMTerm] getName] tap, gate in, gate out, pin: [join $times {, }] ns"
}
if {$sram_clock::late} {
    utl::error FLW 945 "SRAM clock pins arrive after their capture registers"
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

# Check: read data still valid at each capture register, one corner a session
set sram_clock::checked {}
set sram_clock::late_pins {}
set sram_clock::worst 1e9
dict for {corner result} [corner::ask_each [sram_clock::scenes] {sram_valid::check $::corner_name}] {
    lassign $result lines late worst worst_text
    foreach line $lines {
        utl::info FLW 952 $line
    }
    lappend sram_clock::checked $corner
    lappend sram_clock::late_pins {*}$late
    if {$worst < $sram_clock::worst} {
        set sram_clock::worst $worst
        set sram_clock::worst_text $worst_text
    }
}
foreach name {slow fast} {
    if {$name ni $sram_clock::checked} {
        utl::error FLW 951 "no session of the $name corner, so the read data's valid time cannot be checked there"
    }
}
if {[llength $sram_clock::late_pins]} {
    utl::error FLW 950 "[llength [lsort -unique $sram_clock::late_pins]] SRAM clock pins lead a capture register by more than the read data's valid time less its hold and 0.05 ns; worst $sram_clock::worst_text"
}

# Every session on the same layout, and the flow's own estimate for what follows
corner::check_same
corner::stop
estimate_parasitics -placement
