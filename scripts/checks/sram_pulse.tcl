# High and low phase at every SRAM clock pin of the routed layout against the measured minimums plus 10%
# Environment: LIB_FILES, PULSE_DB, PULSE_SPEF, PULSE_SDC, PULSE_TABLE (the SRAM timing table), PULSE_CORNER (ss, tt
# or ff), PULSE_LABEL (mode/corner), PULSE_LISTED (labels whose miss is a listed one)

proc fail {message} {
    puts "FAIL sram pulse: $message"
    exit 1
}

foreach name {LIB_FILES PULSE_DB PULSE_SPEF PULSE_SDC PULSE_TABLE PULSE_CORNER PULSE_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set listed [expr {[info exists ::env(PULSE_LISTED)] && [lsearch -exact $::env(PULSE_LISTED) $::env(PULSE_LABEL)] >= 0}]

# Measured minimums of the corner
# The table gives each width at every clock slew of its grid; the largest stands for the pin.
set minimum [dict create]
set table [open $::env(PULSE_TABLE)]
foreach line [split [read $table] \n] {
    set fields [split $line ,]
    if {[llength $fields] != 10} continue
    lassign $fields corner quantity pin related clock_slew pin_slew load value
    if {$corner ne $::env(PULSE_CORNER) || $quantity ni {min_pulse_high min_pulse_low}} continue
    set key $pin/[string range $quantity 10 end]
    if {![dict exists $minimum $key] || $value > [dict get $minimum $key]} {
        dict set minimum $key $value
    }
}
close $table
foreach key {clk0/high clk0/low clk1/high clk1/low} {
    if {![dict exists $minimum $key]} {
        fail "the table has no $key minimum at $::env(PULSE_CORNER)"
    }
}

# Layout and constraints
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(PULSE_DB)
read_spef $::env(PULSE_SPEF)
set ::clock_tree_built 1
source $::env(PULSE_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] \
    -filter "is_clock == 1"]
if {[llength $pins] != 20} {
    fail "[llength $pins] macro clock pins, 20 expected"
}
set clock [get_clocks clk]
if {[llength $clock] != 1} {
    fail "no clock clk"
}
set period [get_property $clock period]

# Phases at each pin
# The high phase runs from the latest rise to the earliest fall, the low phase from the latest fall to the earliest
# next rise. The timer's reconvergence credit is not taken, so each phase is at most that credit short.
set worst {}
set misses 0
foreach pin $pins {
    set name [get_full_name $pin]
    set values {}
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "no $property at $name"
        }
        lappend values $value
    }
    lassign $values late_rise early_rise late_fall early_fall
    set port [string range $name end-3 end]
    foreach phase {high low} width [list [expr {$early_fall - $late_rise}] [expr {$period + $early_rise - $late_fall}]] {
        set required [expr {1.1 * [dict get $minimum $port/$phase]}]
        set margin [expr {$width - $required}]
        if {![dict exists $worst $phase] || $margin < [lindex [dict get $worst $phase] 0]} {
            dict set worst $phase [list $margin $width $required $name]
        }
        if {$margin < 0} {
            incr misses
            puts [format "short %s phase at %s: %.3f ns, at least %.3f ns" $phase $name $width $required]
        }
    }
}
foreach phase {high low} {
    lassign [dict get $worst $phase] margin width required name
    puts [format "%s %s: %.3f ns at %s, at least %.3f ns (measured minimum plus 10%%), margin %.3f ns" \
        $::env(PULSE_LABEL) $phase $width $name $required $margin]
}
if {$misses && $listed} {
    puts "LISTED sram pulse $::env(PULSE_LABEL): $misses phases short, a listed miss"
} elseif {$misses} {
    fail "$::env(PULSE_LABEL): $misses phases short"
} else {
    puts "PASS sram pulse $::env(PULSE_LABEL): 40 phases at 20 pins"
}
