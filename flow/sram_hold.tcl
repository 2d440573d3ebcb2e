# Hold on the SRAM paths, one corner a session

source $::env(PROJECT)/flow/corner_sessions.tcl
set ::sram_valid_procedures_only 1
source $::env(PROJECT)/flow/sram_valid.tcl
set ::sram_valid_procedures_only 0

namespace eval sram_hold {
    variable margin $::env(HOLD_SLACK_MARGIN)
    variable block [ord::get_db_block]
    variable count 0
}

# A delay cell in front of a macro input
# It goes before the pin's driver where that is a buffer, so that the pin keeps its edge, and before the pin itself
# otherwise.
proc sram_hold::delay {name} {
    variable block
    variable count
    set pin [sta::find_pin $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[llength $driver] == 1 && [regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [get_property $cell ref_name]]} {
        set inst [sta::sta_to_db_inst $cell]
        set term A
        set master sky130_fd_sc_hd__dlygate4sd1_1
    } else {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set term [get_property $pin lib_pin_name]
        set master sky130_fd_sc_hd__clkdlybuf4s15_2
    }
    set input [$inst findITerm $term]
    lassign [$input getAvgXY] found x y
    set above [$input getNet]
    while {[$block findInst sram_hold_delay_$count] ne "NULL" || [$block findNet sram_hold_delay_$count] ne "NULL"} {
        incr count
    }
    set delay [corner::create sram_hold_delay_$count $master $x $y]
    set net [corner::create_net sram_hold_delay_$count]
    incr count
    corner::disconnect $inst $term
    corner::connect $inst $term $net
    corner::connect $delay A $above
    corner::connect $delay X $net
    return [$delay getName]
}

# The timing ECO reads the procedure above and times the corners itself
if {[info exists ::sram_hold_procedures_only] && $::sram_hold_procedures_only} {
    return
}

# The two-corner figures that the repair went by
# Each corner's session then times the macro inputs and the read data's endpoints on its own (review R43). A macro
# input that a session finds short of the hold margin, where the two-corner figure was better, gets a delay cell in
# front of its driver, and the sessions time it again. The read data's hold is the valid time that the SRAM clock
# step placed the capture registers for, so it is reported here and left to the step's last check.
corner::start $::env(OBJECTS_DIR)/4_sram_hold.odb $::env(LOG_DIR)/4_1_cts_sram_hold
set sram_hold::flow_figures {}
foreach corner [corner::names] {
    foreach item [sram_valid::path_slacks $corner min] {
        lassign $item kind pin slack
        dict set sram_hold::flow_figures $corner $pin $slack
    }
}

# Rounds: time at each corner, then delay what is short
for {set round 1} {1} {incr round} {
    set short {}
    dict for {corner items} [corner::ask_each [corner::names] {sram_valid::path_slacks $::corner_name min}] {
        foreach kind {input read} {
            lassign [sram_valid::worst_of $items $kind] slack pin
            set flow [expr {[dict exists $sram_hold::flow_figures $corner $pin] ? [format "%.3f ns" [dict get $sram_hold::flow_figures $corner $pin]] : "none"}]
            utl::info FLW 984 [format "SRAM hold at %s, round %d, %s: %.3f ns at %s (two-corner session %s)" $corner $round \
                [expr {$kind eq "input" ? "macro inputs" : "read data"}] $slack $pin $flow]
        }
        foreach item $items {
            lassign $item kind pin slack
            if {$kind ne "input" || $slack >= $sram_hold::margin} continue
            if {[dict exists $sram_hold::flow_figures $corner $pin] && [dict get $sram_hold::flow_figures $corner $pin] <= $slack + 0.001} continue
            dict set short $pin $corner
        }
    }
    if {[dict size $short] == 0} break
    if {$round > 3} {
        utl::error FLW 985 "[dict size $short] macro inputs still short of the hold margin after three rounds: [lrange [dict keys $short] 0 4]"
    }
    dict for {pin corner} $short {
        utl::info FLW 984 "$pin short at $corner: [sram_hold::delay $pin] in front"
    }
    corner::legalize
    corner::send {estimate_parasitics -placement}
}

# The delays must leave setup at the macro inputs met at every corner
if {$sram_hold::count} {
    dict for {corner items} [corner::ask_each [corner::names] {sram_valid::path_slacks $::corner_name max}] {
        lassign [sram_valid::worst_of $items input] slack pin
        if {$slack < 0} {
            utl::error FLW 985 [format "the hold delays leave setup at %s %.3f ns at %s" $corner $slack $pin]
        }
    }
}
corner::check_same
corner::stop
estimate_parasitics -placement
