# Read data held long enough for the capture registers
# A selected rising edge at a macro's clock pin starts the next read, and the last word leaves dout its valid time
# later. Each capture register of that port's dout must therefore clock no later than the pin by that time, less the
# register's hold and 0.05 ns. The valid time is the delay of the rising_edge arc of the scene's SRAM view, at the
# pin's slew and each bit's load, and the earliest bit counts, times the constraints' early derate on the macro's
# delays (SRAM_VALID_DERATE), as sign-off takes it. Arrivals are midway between early and late, as in the rest of
# the SRAM clock step.

namespace eval sram_valid {
    variable margin 0.05
    variable derate [expr {[info exists ::env(SRAM_VALID_DERATE)] ? $::env(SRAM_VALID_DERATE) : 1.0}]
}

proc sram_valid::arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
        utl::error FLW 951 "no rising clk arrival at [get_full_name $pin] in scene $scene"
    }
    expr {($early + $late) / 2}
}

# Least delay of the rising_edge arcs from a clock pin to the bits of its dout
proc sram_valid::valid_time {clock outputs scene} {
    set least ""
    set pin_name [get_property $clock lib_pin_name]
    foreach output $outputs {
        with_output_to_variable text { report_dcalc -from $clock -to $output -scene $scene -min -digits 4 }
        set rising 0
        foreach line [split $text \n] {
            if {[regexp "^$pin_name (\\^|v) -> " $line -> edge]} {
                set rising [expr {$edge eq "^"}]
            } elseif {$rising && [regexp {^Delay = (\S+)} $line -> delay]} {
                if {$least eq "" || $delay < $least} { set least $delay }
                set rising 0
            }
        }
    }
    if {$least eq ""} {
        utl::error FLW 951 "[get_full_name $clock]: the SRAM view of scene $scene has no rising_edge arc to its read data"
    }
    variable derate
    expr {$least * $derate}
}

# Largest hold of a register's data pin
proc sram_valid::hold_time {clock data scene} {
    with_output_to_variable text { report_dcalc -from $clock -to $data -scene $scene -min -digits 4 }
    set type ""
    set largest ""
    foreach line [split $text \n] {
        regexp {^Arc type: (\S+)} $line -> type
        if {$type eq "hold" && [regexp {^Check = (\S+)} $line -> check]} {
            if {$largest eq "" || $check > $largest} { set largest $check }
        }
    }
    if {$largest eq ""} {
        utl::error FLW 951 "[get_full_name $data]: no hold check from [get_full_name $clock] in scene $scene"
    }
    return $largest
}

# The SRAM clock step reads the procedures above while it places the capture registers, and runs the check last
if {[info exists ::sram_valid_procedures_only] && $::sram_valid_procedures_only} {
    return
}

# Both sign-off corners must be loaded
set sram_valid::scenes [lmap scene [sta::scenes] { $scene name }]
foreach name {slow fast} {
    if {$name ni $sram_valid::scenes} {
        utl::error FLW 951 "scene $name is not loaded, so the read data's valid time cannot be checked"
    }
}

# Each macro clock pin against the capture registers of its port
set sram_valid::macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
if {[llength $sram_valid::macros] == 0} {
    utl::error FLW 951 "no SRAM macro to check"
}
set sram_valid::late {}
set sram_valid::worst 1e9
set sram_valid::worst_text ""
foreach macro $sram_valid::macros {
    set name [get_full_name $macro]
    foreach port {0 1} {
        set clock [get_pins $name/clk$port]
        set outputs [get_pins $name/dout$port\[*\]]
        set registers {}
        foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
            set cell [get_cells -of_objects $endpoint]
            if {[get_property $cell ref_name] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
            set register_clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            if {[llength $register_clock] == 1} {
                lappend registers [list $register_clock $endpoint]
            }
        }
        if {[llength $registers] == 0} continue
        foreach scene $sram_valid::scenes {
            set pin_time [sram_valid::arrival $clock $scene]
            set valid [sram_valid::valid_time $clock $outputs $scene]
            set least 1e9
            set least_register ""
            foreach item $registers {
                lassign $item register_clock data
                set after [expr {[sram_valid::arrival $register_clock $scene] - $pin_time}]
                set slack [expr {$valid - [sram_valid::hold_time $register_clock $data $scene] - $sram_valid::margin - $after}]
                if {$slack < $least} {
                    set least $slack
                    set least_register [get_full_name $register_clock]
                    set least_after $after
                }
            }
            set text [format "%s/clk%d at %s: valid %.3f ns, tightest capture register %s %.3f ns after the pin, %.3f ns to spare" \
                $name $port $scene $valid $least_register $least_after $least]
            utl::info FLW 952 $text
            if {$least < 0 && "$name/clk$port" ni $sram_valid::late} {
                lappend sram_valid::late $name/clk$port
            }
            if {$least < $sram_valid::worst} {
                set sram_valid::worst $least
                set sram_valid::worst_text $text
            }
        }
    }
}
if {[llength $sram_valid::late]} {
    utl::error FLW 950 "[llength $sram_valid::late] SRAM clock pins lead a capture register by more than the read data's valid time less its hold and 0.05 ns; worst $sram_valid::worst_text"
}
