# Worst paths through the SRAM macros of a layout at one corner: read data setup and valid time hold from the read
# data pins, setup and hold at the macro inputs, beside the worst setup and hold of the block
# Environment: LIBS (cell and macro Liberty), ODB, SPEF, SDC, OUT (report file)

foreach name {LIBS ODB SPEF SDC OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "sram_paths: $name is not set"
        exit 2
    }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
# The SPEF's own divider, where the timer lets it be set
set divider [expr {[info commands sta::set_path_divider] ne ""}]
if {$divider} { sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1] }
read_spef $::env(SPEF)
if {$divider} { sta::set_path_divider / }
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $macros] != 10} {
    puts stderr "sram_paths: [llength $macros] macros, not 10"
    exit 1
}
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set input_pins [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set report [open $::env(OUT) w]

proc worst {report label args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $report [format "%-44s none" $label]
        return
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-44s %8.3f ns  %s -> %s" $label [get_property $path slack] $start $end]
}

worst $report "setup, block" -path_delay max
worst $report "setup, from a read data pin" -path_delay max -through $read_pins
worst $report "setup, at a macro input" -path_delay max -to $input_pins
worst $report "hold, block" -path_delay min
worst $report "hold, from a read data pin (valid time)" -path_delay min -through $read_pins
worst $report "hold, at a macro input" -path_delay min -to $input_pins
# Slew misses away from the read data nets
set read_nets [get_nets -of_objects $read_pins]
set on_read {}
foreach net $read_nets {
    foreach pin [get_pins -of_objects $net] { dict set on_read [get_full_name $pin] 1 }
}
with_output_to_variable text { report_check_types -max_slew -violators }
set over 0
set elsewhere {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
    incr over
    if {![dict exists $on_read $pin]} { lappend elsewhere "$pin $slew" }
}
if {$over == 0 && [regexp {VIOLATED} $text]} {
    puts stderr "sram_paths: the slew report lists violations that no line could be read from"
    exit 1
}
puts $report [format "%-44s %d pins over, %d of them off the read data nets%s" "slew" $over [llength $elsewhere] \
    [expr {[llength $elsewhere] ? ": [lrange $elsewhere 0 4]" : ""}]]
close $report
puts [exec cat $::env(OUT)]
if {[llength $elsewhere]} {
    puts stderr "sram_paths: FAIL [llength $elsewhere] pins over their slew limit off the read data nets"
    exit 1
}
