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

# Rising arrival of clk at a pin, or nothing
# A pin behind a generated clock (a shaped SRAM clock branch) reports that clock's name. Every generated clock of
# the design derives from clk, since pclk reaches only the register file.
proc sram_valid::arrival_or_none {pin scene} {
    set names clk
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            lappend names [get_name $clock]
        }
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    foreach {- name early late} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text] {
        if {$name in $names && [string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

proc sram_valid::arrival {pin scene} {
    set time [arrival_or_none $pin $scene]
    if {$time eq ""} {
        utl::error FLW 951 "no rising clock arrival at [get_full_name $pin] in scene $scene"
    }
    return $time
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

# Worst slack at each macro input and at each endpoint that the read data reach, at one scene: {kind pin slack} each
proc sram_valid::path_slacks {scene side} {
    set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
    set inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
    set reads [get_pins -of_objects $macros -filter "direction == output"]
    set found {}
    foreach kind {input read} arguments [list [list -to $inputs] [list -through $reads]] {
        foreach end [find_timing_paths -path_delay $side {*}$arguments -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1] {
            lappend found [list $kind [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
    }
    return $found
}

# Worst of one kind among those: {slack pin}
proc sram_valid::worst_of {items kind} {
    set worst [list 1e9 ""]
    foreach item $items {
        if {[lindex $item 0] eq $kind && [lindex $item 2] < [lindex $worst 0]} {
            set worst [list [lindex $item 2] [lindex $item 1]]
        }
    }
    return $worst
}

# Capture registers of each macro clock pin: {clock {register_clock data} ...} for every pin that has some
proc sram_valid::captures {} {
    set found {}
    foreach macro [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
        set name [get_full_name $macro]
        foreach port {0 1} {
            set registers {}
            foreach endpoint [get_fanout -from [get_pins $name/dout$port\[*\]] -endpoints_only -flat] {
                set cell [get_cells -of_objects $endpoint]
                if {[get_property $cell ref_name] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
                set register_clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]
                if {[llength $register_clock] == 1} {
                    lappend registers [list $register_clock $endpoint]
                }
            }
            if {[llength $registers]} {
                lappend found [get_pins $name/clk$port] $registers
            }
        }
    }
    return $found
}

# Lags of each macro clock pin's capture registers at one scene: {pin registers lag_min lag_max valid room hold}
# A lag is a capture register's clock arrival less the pin's, and the room is what the lag may still grow before
# the tightest register misses the read data's valid time less its hold and the margin. The hold is the timer's
# worst slack of the paths from the pin's read data, derates and uncertainty included.
proc sram_valid::lag_rows {scene} {
    variable margin
    set rows {}
    foreach {clock registers} [captures] {
        set name [get_full_name $clock]
        set pin_time [arrival $clock $scene]
        set macro_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set outputs [get_pins $macro_name/dout[string index $name end]\[*\]]
        set valid [valid_time $clock $outputs $scene]
        set lags {}
        set room 1e9
        foreach item $registers {
            lassign $item register_clock data
            set lag [expr {[arrival $register_clock $scene] - $pin_time}]
            lappend lags $lag
            set room [expr {min($room, $valid - [hold_time $register_clock $data $scene] - $margin - $lag)}]
        }
        set hold [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay min -through $outputs -scenes $scene \
            -group_path_count 1 -endpoint_path_count 1] { get_property $end slack }]]
        lappend rows [list $name [llength [lsort -unique [lmap item $registers { get_full_name [lindex $item 0] }]]] \
            [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] $valid $room $hold]
    }
    return $rows
}

# Each macro clock pin against the capture registers of its port at one scene: the lines to report, the pins that
# are late, and the tightest line
proc sram_valid::check {scene} {
    variable margin
    if {[llength [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]] == 0} {
        utl::error FLW 951 "no SRAM macro to check"
    }
    set lines {}
    set late {}
    set worst 1e9
    set worst_text ""
    foreach {clock registers} [captures] {
        set name [get_full_name $clock]
        set macro_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set port [string index $name end]
        set outputs [get_pins $macro_name/dout$port\[*\]]
        set pin_time [arrival $clock $scene]
        set valid [valid_time $clock $outputs $scene]
        set least 1e9
        set least_register ""
        foreach item $registers {
            lassign $item register_clock data
            set after [expr {[arrival $register_clock $scene] - $pin_time}]
            set slack [expr {$valid - [hold_time $register_clock $data $scene] - $margin - $after}]
            if {$slack < $least} {
                set least $slack
                set least_register [get_full_name $register_clock]
                set least_after $after
            }
        }
        set text [format "%s at %s: valid %.3f ns, tightest capture register %s %.3f ns after the pin, %.3f ns to spare" \
            $name $scene $valid $least_register $least_after $least]
        lappend lines $text
        if {$least < 0} {
            lappend late $name
        }
        if {$least < $worst} {
            set worst $least
            set worst_text $text
        }
    }
    list $lines $late $worst $worst_text
}

# The SRAM clock step reads the procedures above while it places the capture registers, and its sessions of one
# corner each run the check
if {[info exists ::sram_valid_procedures_only] && $::sram_valid_procedures_only} {
    return
}

# Every scene of this session
# A session should load one corner, as sign-off does, since with several loaded a clock's declared latency can take
# only one corner's figure (review R43).
set sram_valid::late {}
set sram_valid::worst 1e9
set sram_valid::worst_text ""
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    lassign [sram_valid::check $scene] lines late worst worst_text
    foreach line $lines {
        utl::info FLW 952 $line
    }
    foreach pin $late {
        if {$pin ni $sram_valid::late} {
            lappend sram_valid::late $pin
        }
    }
    if {$worst < $sram_valid::worst} {
        set sram_valid::worst $worst
        set sram_valid::worst_text $worst_text
    }
}
if {[llength $sram_valid::late]} {
    utl::error FLW 950 "[llength $sram_valid::late] SRAM clock pins lead a capture register by more than the read data's valid time less its hold and 0.05 ns; worst $sram_valid::worst_text"
}
