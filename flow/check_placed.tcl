# Checks on a placed database: legal macros, connected supplies, constraints that match and constrain everything
# Each failure prints a FAIL line; the script exits 1 after the last check if any failed.

read_db $::env(PLACED_DB)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check macros: [llength $macros] legal unless listed"

# Supplies: every power and ground pin on a supply net of its kind
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins unconnected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
        fail "supply net [$net getName] has no pin"
    }
}
puts "check supplies: $open pins unconnected"

# Clock gates: every gate's test enable from scan_en, through buffers alone, so that it opens in shift
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach pin [$net getBTerms] {
            return [$pin getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match sky130_fd_sc_hd__*buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [scan_source $net] ne "scan_en"} {
        fail "clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not scan_en"
    }
}
puts "check clock gates: $gates with their test enable from scan_en unless listed"

# SRAM read data: every used dout pin drives one sink within reach
# The reach is what the pin's 3.5 fF at the slow corner leaves for wire once the sink's input has its share.
set reach [expr {$::env(SRAM_READ_REACH) * [$block getDbUnitsPerMicron]}]
set pins 0
set farthest 0
foreach macro $macros {
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![string match dout* [[$pin getMTerm] getName]] || $net eq "NULL"} continue
        set sinks [lmap other [$net getITerms] { expr {$other eq $pin ? [continue] : $other} }]
        set name [$macro getName]/[[$pin getMTerm] getName]
        if {[llength $sinks] == 0 && [llength [$net getBTerms]] == 0} continue
        incr pins
        if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
            fail "$name drives [expr {[llength $sinks] + [llength [$net getBTerms]]}] sinks, not one"
            continue
        }
        lassign [$pin getAvgXY] found x y
        lassign [[lindex $sinks 0] getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
            fail [format "%s drives [[[lindex $sinks 0] getInst] getName] %.2f um away, beyond %s um" $name \
                [expr {double($distance) / [$block getDbUnitsPerMicron]}] $::env(SRAM_READ_REACH)]
        }
    }
}
puts [format "check SRAM read data: %d pins, farthest sink %.2f um" $pins [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

# Constraints: every query in the SDC must match something
set unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "QUERY $args matches nothing in $::env(CHECK_SDC)"
            global unmatched
            incr unmatched
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename strict_$query $query
}
puts "check constraints: $unmatched queries match nothing in $::env(CHECK_SDC)"

# Every endpoint constrained
# A chain's first scan input is fed from scan_in, which has a port budget in shift mode alone; in functional mode
# that port is bounded by a maximum delay, which check_setup does not count, so those endpoints are let pass.
with_output_to_variable report { check_setup -verbose }
puts $report
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin name] eq "SCD"} {
        set starts [get_fanin -to $pin -startpoints_only]
        if {[llength $starts] && [llength [lsearch -all -inline -not -glob [lmap start $starts { get_full_name $start }] {scan_in*}]] == 0} {
            continue
        }
    }
    fail "unconstrained endpoint $name in $::env(CHECK_SDC)"
    incr unconstrained
}
puts "check endpoints: $unconstrained unconstrained in $::env(CHECK_SDC)"

if {$failures} {
    exit 1
}
