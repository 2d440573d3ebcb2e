# Placed design and flow settings against the floorplan and scan targets
# Reads PLACED_DEF with the LEF files in LEF_FILES, the synthesized netlist SYNTH_NETLIST, the macro table
# MACRO_TABLE and the flow settings FLOW_CONFIG. Prints a line for each target and FAIL for each miss.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Flow settings
set settings {}
set channel [open $::env(FLOW_CONFIG) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::units} }

# Targets
set utilization_target 44.0
set utilization_tolerance 3.0
set channel_below 80.0
set channel_between_rows 80.0
set channel_between_macros 60.0
set channel_to_edges 60.0
set row_edge_offset 0.8
set row_edge_pitch 6.9

# Routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set bottom_layer [dict get $settings MIN_ROUTING_LAYER]
if {$top_layer ne "met4" || $bottom_layer ne "met1"} {
    fail "signals route on $bottom_layer to $top_layer, not met1 to met4"
}
puts "check layers: signals on $bottom_layer to $top_layer"
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                fail "signal pin [$term getName] on [$layer getName]"
            }
            if {$supply && [$layer getName] ne "met5"} {
                fail "supply pin [$term getName] on [$layer getName], not met5"
            }
        }
    }
}

# Utilization at the start: the synthesized cells (as scan flops) and the macros over the core
set synthesized {}
set channel [open $::env(SYNTH_NETLIST) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell name]} {
        dict set synthesized [string map {\\ ""} $name] 1
    }
}
close $channel
set area 0.0
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $synthesized $name]} continue
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr found
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%%, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]
}
set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($ratio - 1.5) > 0.05} {
    fail [format "core aspect %.2f, target 3:2" $ratio]
}
puts [format "check utilization: %.1f%% of %.0f um2 (%d of %d synthesized cells found), core %.0f x %.0f um" \
    $utilization $core_area $found [dict size $synthesized] [um [$core dx]] [um [$core dy]]]

# Macros against the table
set table {}
set channel [open $::env(MACRO_TABLE) r]
gets $channel
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] role master x y orientation
    dict set table [string tolower $role] [list $master $x $y $orientation]
}
close $channel
set boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        fail "withdrawn macro [$inst getName]"
        continue
    }
    if {![regexp {u_sram_(d[0-7]|e|c)(\.|/|$)} [$inst getName] -> role] || ![dict exists $table $role]} {
        fail "macro [$inst getName] has no role in the table"
        continue
    }
    lassign [dict get $table $role] table_master x y orientation
    lassign [$inst getLocation] at_x at_y
    if {$master ne $table_master || abs([um $at_x] - $x) > 0.001 || abs([um $at_y] - $y) > 0.001} {
        fail "macro [string toupper $role] is $master at [um $at_x] [um $at_y], the table says $table_master at $x $y"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro [string toupper $role] in [$inst getOrient], the table says $orientation"
    }
    set top [um [[$inst getBBox] yMax]]
    set offset [expr {$top - $row_edge_pitch * floor($top / $row_edge_pitch)}]
    if {abs($offset - $row_edge_offset) > 0.05} {
        fail [format "macro %s top edge %.2f um is %.2f above a multiple of %.1f um" [string toupper $role] $top $offset $row_edge_pitch]
    }
    dict set boxes $role [$inst getBBox]
}
if {[dict size $boxes] != [dict size $table]} {
    fail "[dict size $boxes] macros placed, the table has [dict size $table]"
}
puts "check macros: [dict size $boxes] in place and orientation"

# Channels and their soft blockages
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
proc covered {x0 y0 x1 y1} {
    foreach box $::soft {
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { return 1 }
    }
    return 0
}
set rows {}
dict for {role box} $boxes {
    dict lappend rows [$box yMin] $box
}
set below [$core yMin]
set row_index 0
foreach bottom [lsort -integer [dict keys $rows]] {
    set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $bottom]]
    set needed [expr {$row_index ? $channel_between_rows : $channel_below}]
    if {[um [expr {$bottom - $below}]] < $needed - 0.001} {
        fail [format "channel under macro row %d is %.2f um, target %.0f" $row_index [um [expr {$bottom - $below}]] $needed]
    }
    if {![covered [$core xMin] $below [$core xMax] $bottom]} {
        fail "channel under macro row $row_index has no soft blockage"
    }
    set left [$core xMin]
    set top $bottom
    foreach box $row {
        set needed [expr {$left == [$core xMin] ? $channel_to_edges : $channel_between_macros}]
        if {[um [expr {[$box xMin] - $left}]] < $needed - 0.001} {
            fail [format "channel west of a macro at %.2f um is %.2f um, target %.0f" [um [$box xMin]] [um [expr {[$box xMin] - $left}]] $needed]
        }
        if {![covered $left [$box yMin] [$box xMin] [$box yMax]]} {
            fail [format "channel west of the macro at %.2f um has no soft blockage" [um [$box xMin]]]
        }
        set left [$box xMax]
        set top [expr {max($top, [$box yMax])}]
    }
    if {[um [expr {[$core xMax] - $left}]] < $channel_to_edges - 0.001} {
        fail [format "channel to the east core edge is %.2f um" [um [expr {[$core xMax] - $left}]]]
    }
    if {![covered $left $bottom [$core xMax] $top]} {
        fail "channel east of macro row $row_index has no soft blockage"
    }
    set below $top
    incr row_index
}
puts "check channels: $row_index macro rows, [llength $soft] soft blockages"

# Pin sides and order
proc side {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set die $::die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc centre {term axis} {
    set box [[lindex [$term getBPins] 0] getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
set groups {
    fft      north {in_*}
    demapper north {out_*}
    oscillator north {osc_*}
    apb      west  {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
    test     west  {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set edges {}
foreach {group edge patterns} $groups {
    dict set edges $group $edge
}
set members {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set group ""
    foreach {candidate edge patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern [regsub {\[\d+\]$} $name ""]] || [string match $pattern $name]} {
                set group $candidate
                break
            }
        }
        if {$group ne ""} break
    }
    if {$group eq ""} {
        fail "pin $name belongs to no interface"
        continue
    }
    set edge [dict get $edges $group]
    if {[side $term] ne $edge} {
        fail "pin $name on the [side $term] edge, not $edge"
    }
    dict lappend members $group $term
}
# Interfaces in order: west to east on the north edge, north to south on the west edge
foreach {earlier later axis} {fft demapper x demapper oscillator x apb test y} {
    set last_of_earlier [tcl::mathfunc::[expr {$axis eq "x" ? "max" : "min"}] {*}[lmap term [dict get $members $earlier] {centre $term $axis}]]
    set first_of_later [tcl::mathfunc::[expr {$axis eq "x" ? "min" : "max"}] {*}[lmap term [dict get $members $later] {centre $term $axis}]]
    if {($axis eq "x" && $first_of_later <= $last_of_earlier) || ($axis eq "y" && $first_of_later >= $last_of_earlier)} {
        fail "$later pins do not follow the $earlier pins"
    }
}
# Buses LSB first
set buses {}
foreach term [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] -> bus bit]} {
        dict lappend buses $bus [list $bit $term]
    }
}
dict for {bus bits} $buses {
    set axis [expr {[side [lindex $bits 0 1]] eq "north" ? "x" : "y"}]
    set previous ""
    foreach item [lsort -integer -index 0 $bits] {
        set at [centre [lindex $item 1] $axis]
        if {$previous ne "" && (($axis eq "x" && $at <= $previous) || ($axis eq "y" && $at >= $previous))} {
            fail "bus $bus is not LSB first"
            break
        }
        set previous $at
    }
}
puts "check pins: [llength [$block getBTerms]] pins, [dict size $buses] buses"

# Scan chains
proc loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend found $pin }
    }
    return $found
}
proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    regexp {^sky130_fd_sc_hd__(bufinv|inv|clkinv|clkinvlp)_} [[$inst getMaster] getName]
}
proc buffer_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return NULL
}
# Data pins that a net reaches through buffers and inverters, each with the count of inversions (mod 2)
proc reached {net {parity 0}} {
    set found {}
    foreach pin [loads $net] {
        set inst [$pin getInst]
        if {[is_buffer $inst]} {
            set out [buffer_output $inst]
            if {$out ne "NULL"} { lappend found {*}[reached $out [expr {($parity + [is_inverter $inst]) % 2}]] }
        } else {
            lappend found [list $pin $parity]
        }
    }
    return $found
}
proc ports_reached {net} {
    set found [lmap term [$net getBTerms] { $term getName }]
    foreach pin [loads $net] {
        set inst [$pin getInst]
        if {[is_buffer $inst] && [buffer_output $inst] ne "NULL"} {
            lappend found {*}[ports_reached [buffer_output $inst]]
        }
    }
    return $found
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set source ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set source $pin }
        }
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set next ""
        foreach name {CLK A} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set next [$pin getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}
proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName] }

# Spare flops (spare_*) hold tied inputs for a later metal-only change and join no chain; they are counted apart.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![is_scan_flop $inst]} {
        fail "flop [$inst getName] is no scan flop"
    }
    if {![is_scan_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    dict set flops [$inst getName] 0
}
set chain_clocks {}
foreach {clock count} [dict get $settings SCAN_CLOCK_CHAINS] {
    lappend chain_clocks {*}[lrepeat $count $clock]
}
if {[llength $chain_clocks] != 8} {
    fail "[llength $chain_clocks] scan chains in the flow settings, target 8"
}
set lengths {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$index\] drives nothing"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
        set targets [lmap item [reached $net] { expr {[[[lindex $item 0] getMTerm] getName] eq "SCD" ? [lindex $item 0] : [continue]} }]
        if {[llength $targets] == 0} break
        if {[llength $targets] > 1} {
            fail "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set flop [[lindex $targets 0] getInst]
        if {[dict get $flops [$flop getName]]} {
            fail "flop [$flop getName] is on two chains"
            break
        }
        dict set flops [$flop getName] 1
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$flop findITerm CLK_N] }
        dict set clocks [clock_root [$clock_pin getNet]] 1
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    if {$last eq ""} {
        fail "chain $index holds no flop"
        continue
    }
    if {"scan_out\[$index\]" ni [ports_reached $net]} {
        fail "chain $index ends at [$last getName] without reaching scan_out\[$index\]"
    }
    if {[dict size $clocks] != 1} {
        fail "chain $index mixes clocks [dict keys $clocks]"
    } elseif {[dict keys $clocks] ne [lindex $chain_clocks $index]} {
        fail "chain $index holds [dict keys $clocks] flops, the settings give it [lindex $chain_clocks $index]"
    }
    set functional [lmap item [reached [[$last findITerm Q] getNet]] { expr {[[[lindex $item 0] getMTerm] getName] eq "SCD" ? [continue] : [lindex $item 0]} }]
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D" && [is_flop [[lindex $functional 0] getInst]]} {
        fail "chain $index ends on [$last getName], which feeds one flop alone, as a synchronizer's first stage"
    }
}
set missing [llength [lmap {name on} $flops { expr {$on ? [continue] : $name} }]]
if {$missing} {
    fail "$missing scan flops are on no chain"
}
puts "check chains: [llength $lengths] chains of $lengths flops, [dict size $flops] scan flops, $spare_flops spare flops apart"

# scan_en reaches every scan enable through buffers alone
set enables [reached [[$block findBTerm scan_en] getNet]]
set widest 0
proc widest {net} {
    set most [llength [loads $net]]
    foreach pin [loads $net] {
        if {[is_buffer [$pin getInst]]} {
            set most [expr {max($most, [widest [buffer_output [$pin getInst]]])}]
        }
    }
    return $most
}
set fanout [widest [[$block findBTerm scan_en] getNet]]
set scan_pins 0
foreach item $enables {
    lassign $item pin parity
    if {[[$pin getMTerm] getName] eq "SCE"} {
        if {$parity} {
            fail "scan_en reaches [[$pin getInst] getName] inverted"
        }
        incr scan_pins
    }
}
if {$fanout > 50} {
    fail "scan_en has a net of $fanout pins, not a buffer tree"
}
if {$scan_pins < [dict size $flops]} {
    fail "scan_en reaches $scan_pins of [dict size $flops] scan enables through buffers"
}
puts "check scan enable: $scan_pins enables, widest net of the tree drives $fanout pins"

if {$failures} {
    puts "FAIL $failures targets missed"
    exit 1
}
puts "PASS floorplan and scan targets"
