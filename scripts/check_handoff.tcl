# Hand-off views against the final netlist and layout

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

foreach name {HANDOFF_DIR HANDOFF_DEF HANDOFF_GDS HANDOFF_CORNERS HANDOFF_MODES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set folder $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set views [list lugworm.gds lugworm.odb lugworm.lef lugworm.v]
foreach mode $modes {
    lappend views lugworm_$mode.sdc
    foreach corner $corners {
        lappend views lugworm_${mode}_$corner.lib
    }
}
foreach corner $corners {
    lappend views lugworm_$corner.spef
}
foreach view $views {
    if {![file readable [file join $folder $view]] || [file size [file join $folder $view]] == 0} {
        puts "FAIL $view is missing or empty"
        exit 1
    }
}

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Ports of the final netlist
# Each bit is one pin of the views, with its direction.
set ports {}
set in_top 0
set channel [open [file join $folder lugworm.v] r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+lugworm\s*\(} $line]} { set in_top 1 }
    if {!$in_top} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $channel
if {[dict size $ports] == 0} {
    fail "lugworm.v has no ports of module lugworm"
}
puts "check netlist: [dict size $ports] signal ports"

# Outline of the final layout
set die {}
set channel [open $::env(HANDOFF_DEF) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        break
    }
}
close $channel
if {$die eq ""} {
    puts "FAIL no DIEAREA in $::env(HANDOFF_DEF)"
    exit 1
}
lassign $die width height

# GDS: the final layout's, byte for byte in size
if {[file size [file join $folder lugworm.gds]] != [file size $::env(HANDOFF_GDS)]} {
    fail "lugworm.gds differs in size from $::env(HANDOFF_GDS)"
}
puts "check gds: [file size [file join $folder lugworm.gds]] bytes"

# LEF: outline, pins and obstructions
set lef [slurp [file join $folder lugworm.lef]]
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> lef_width lef_height]} {
    fail "lugworm.lef has no SIZE"
    set lef_width 0
    set lef_height 0
}
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    fail "LEF size $lef_width x $lef_height differs from the die, $width x $height"
}

# Pins, each as its direction, use and shapes
set lef_pins {}
set pin ""
set layer ""
foreach line [split $lef \n] {
    set line [string trim $line]
    if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        dict set lef_pins $pin [dict create direction "" use "" shapes {}]
        continue
    }
    if {$pin eq ""} continue
    if {$line eq "END $pin"} {
        set pin ""
        continue
    }
    if {[regexp {^DIRECTION\s+(\w+)} $line -> value]} {
        dict set lef_pins $pin direction $value
    } elseif {[regexp {^USE\s+(\w+)} $line -> value]} {
        dict set lef_pins $pin use $value
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> value]} {
        set layer $value
    } elseif {[regexp {^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
        set shapes [dict get $lef_pins $pin shapes]
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
        dict set lef_pins $pin shapes $shapes
    }
}

set signal_pins {}
set supply_pins {}
dict for {name fields} $lef_pins {
    set direction [dict get $fields direction]
    set use [dict get $fields use]
    set shapes [dict get $fields shapes]
    if {![llength $shapes]} {
        fail "pin $name has no shape"
    }

    # Supply pins: met5 straps
    if {$use in {POWER GROUND}} {
        dict set supply_pins $name $use
        foreach shape $shapes {
            if {[lindex $shape 0] ne "met5"} {
                fail "supply pin $name has a shape on [lindex $shape 0]"
                break
            }
        }
        continue
    }

    # Signal pins: met1 to met4, on the edge that the floorplan gives them
    dict set signal_pins $name [string tolower $direction]
    set edge [expr {[regexp {^(in|out|osc)_} $name] ? "north" : "west"}]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {met1 met2 met3 met4}} {
            fail "pin $name has a shape on $layer"
        }
        set touches [expr {$edge eq "north" ? abs($y1 - $height) < 0.001 : abs($x0) < 0.001}]
        if {!$touches} {
            fail "pin $name does not reach the $edge edge"
        }
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $signal_pins $name]} {
        fail "port $name has no LEF pin"
    } elseif {[dict get $signal_pins $name] ne [dict get $ports $name]} {
        fail "LEF pin $name is [dict get $signal_pins $name], the netlist's port [dict get $ports $name]"
    }
}
foreach name [dict keys $signal_pins] {
    if {![dict exists $ports $name]} {
        fail "LEF pin $name is no port of the netlist"
    }
}
if {[llength [lsearch -all [dict values $supply_pins] POWER]] != 1 || [llength [lsearch -all [dict values $supply_pins] GROUND]] != 1} {
    fail "LEF supply pins are [dict keys $supply_pins], not one power and one ground"
}

set obstructed {}
if {[regexp {\n\s*OBS(.*?)\n\s*END} $lef -> obstructions]} {
    set obstructed [regexp -all -inline {LAYER\s+(\S+)} $obstructions]
}
foreach layer {met1 met2 met3 met4} {
    if {[lsearch $obstructed $layer] < 0} {
        fail "LEF has no obstruction on $layer"
    }
}
puts "check lef: $lef_width x $lef_height um, [dict size $signal_pins] signal pins, supplies [dict keys $supply_pins]"

# Abstract of a change that keeps the pins and the outline
# A metal-only change must leave the released abstract exactly as it was, antenna values included.
if {[info exists ::env(HANDOFF_SAME_LEF)] && $::env(HANDOFF_SAME_LEF) ne ""} {
    set released $::env(HANDOFF_SAME_LEF)
    if {![file readable $released]} {
        fail "released abstract $released cannot be read"
    } else {
        set channel [open $released r]
        fconfigure $channel -translation binary
        set expected [read $channel]
        close $channel
        set channel [open [file join $folder lugworm.lef] r]
        fconfigure $channel -translation binary
        set built [read $channel]
        close $channel
        if {$built ne $expected} {
            set expected_lines [split $expected \n]
            set built_lines [split $built \n]
            set line 0
            while {$line < max([llength $expected_lines], [llength $built_lines])
                   && [lindex $expected_lines $line] eq [lindex $built_lines $line]} {
                incr line
            }
            set built_line [string trim [lindex $built_lines $line]]
            set expected_line [string trim [lindex $expected_lines $line]]
            fail "lugworm.lef differs from $released at line [expr {$line + 1}]: \"$built_line\" where it has \"$expected_line\""
        } else {
            puts "check lef: equals $released, [string length $built] bytes"
        }
    }
}

# Liberty: one view for each mode and corner, each with the netlist's ports and both clocks
# The two modes' views differ in their checks on the scan and reset ports, which the timer would report for every
# pair of views it reads.
suppress_msg 1111
array set corner_condition {
    ss_100C_1v60 {1.60 100.0}
    tt_025C_1v80 {1.80 25.0}
    ff_n40C_1v95 {1.95 -40.0}
}
set pairs {}
foreach mode $modes {
    foreach corner $corners {
        lappend pairs $mode $corner
    }
}
foreach {mode corner} $pairs {
    set path [file join $folder lugworm_${mode}_$corner.lib]
    set library lugworm_${mode}_$corner

    # Operating point in the header
    set text [slurp $path]
    if {![info exists corner_condition($corner)]} {
        fail "no operating point is known for $corner"
        continue
    }
    lassign $corner_condition($corner) voltage temperature
    if {![regexp {nom_voltage\s*:\s*([-\d.]+)} $text -> lib_voltage] || abs($lib_voltage - $voltage) > 0.001
        || ![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> lib_temperature] || abs($lib_temperature - $temperature) > 0.001} {
        fail "$library is not at $voltage V and $temperature C"
    }

    if {[catch {read_liberty $path} message]} {
        fail "$library cannot be read: $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/lugworm]
    if {$cell eq ""} {
        fail "$library has no cell lugworm"
        continue
    }
    set pins {}
    set supplies 0
    set ports_iterator [$cell liberty_port_iterator]
    while {[$ports_iterator has_next]} {
        set port [$ports_iterator next]
        if {[$port is_pwr_gnd]} {
            incr supplies
            continue
        }
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            dict set pins [$bit name] [get_property $bit direction]
        }
    }
    $ports_iterator finish
    set missing 0
    foreach name [dict keys $ports] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $ports $name]} {
            incr missing
            if {$missing <= 5} {
                fail "$library lacks input or output $name"
            }
        }
    }
    if {[dict size $pins] != [dict size $ports]} {
        fail "$library has [dict size $pins] signal pins, the netlist [dict size $ports]"
    }
    foreach clock {clk pclk} {
        if {![get_property [get_lib_pins $library/lugworm/$clock] is_register_clock]} {
            fail "$library: $clock clocks no register"
        }
    }
    puts "check liberty $mode $corner: [dict size $pins] signal pins, $supplies supplies"
}

# Parasitics and constraints: written for this design, and without the sign-off helper
foreach corner $corners {
    set channel [open [file join $folder lugworm_$corner.spef] r]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\*DESIGN\s+"lugworm"} $head]} {
        fail "lugworm_$corner.spef is not of lugworm"
    }
}
foreach mode $modes {
    set text [slurp [file join $folder lugworm_$mode.sdc]]
    foreach clock {clk pclk} {
        if {![regexp "create_clock -name $clock " $text]} {
            fail "lugworm_$mode.sdc creates no clock $clock"
        }
    }
    if {[regexp {(?n)^\s*source\s} $text]} {
        fail "lugworm_$mode.sdc sources another file"
    }
}
puts "check spef and sdc: [llength $corners] corners, modes $modes"

if {$failures} {
    puts "FAIL hand-off views: $failures faults"
    exit 1
}
puts "PASS hand-off views"
