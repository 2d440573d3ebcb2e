# Timing ECO on the detailed-routed database

set started [clock milliseconds]

proc eco_fail {message} {
    puts "ECO: FAIL $message"
    exit 1
}

# Inputs
foreach name {RESULTS_DIR REPORTS_DIR OBJECTS_DIR PLATFORM_DIR CONSTRAINTS_SDC SLOW_LIB_FILES FAST_LIB_FILES
        SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        eco_fail "$name is not set"
    }
}
set routed $::env(RESULTS_DIR)/5_2_route_detailed.odb
set result $::env(RESULTS_DIR)/5_2_route.odb
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create slow $rules_dir/rules.openrcx.sky130A.max.calibre fast $rules_dir/rules.openrcx.sky130A.min.calibre]
foreach file [list $routed $::env(CONSTRAINTS_SDC) $::env(PLATFORM_DIR)/setRC.tcl {*}[dict values $rc_rules] \
        {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)] {
    if {![file readable $file]} {
        eco_fail "$file is missing"
    }
}
file delete $result

# Corners and database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $routed
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as the flow times them after the tree
# scan_en and test_mode stay free, and scan_in gets its shift-mode hold, as in the clock tree step.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay -min 0.0 -clock clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -min 0.0 -clock pclk [get_ports {scan_in[7]}]
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    eco_fail "$::env(CONSTRAINTS_SDC) defines no clock"
}

# The macros' reads: the listed misses
# The read setup is a listed miss of the block at ss, tt and ff (specification, SRAM timing): on the macro as drawn the
# read ends after the next rising edge of any capture register that its hold allows at ss and ff as well as tt, and no
# repair outside the macro shortens it, since each read data pin drives one capture register beside the pin, and
# the capture registers' own paths leave no room to clock them later. The ECO times the paths that start at a macro's
# clock pin on their own and reports their worst at each corner; every other path is judged and repaired with those
# paths out of setup. This exception lives in the ECO's session alone: sign-off times every path and lists the read
# paths as pending. Hold on the read paths stays timed, and a repair that lengthens the read paths at either corner by
# more than 0.05 ns fails the ECO.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] \
    -filter "is_clock == 1"]
if {[llength $macro_clock_pins] != 20} {
    eco_fail "[llength $macro_clock_pins] macro clock pins found, 20 expected"
}
set_false_path -setup -from $macro_clock_pins

# Worst setup slack of the paths from the macros' clock pins at one corner: {slack endpoint}
proc read_setup {corner} {
    unset_path_exceptions -setup -from $::macro_clock_pins
    set ends [find_timing_paths -path_delay max -from $::macro_clock_pins -corner $corner -group_path_count 1 -endpoint_path_count 1]
    set figure [list 1e9 none]
    foreach end $ends {
        set figure [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    set_false_path -setup -from $::macro_clock_pins
    return $figure
}

# Extraction at each corner
# Slow takes the kit's maximum rules and fast its minimum, as sign-off does.
proc extract_corners {rc_rules tag} {
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/5_2_eco_${tag}_$corner.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [dict get $rc_rules $corner]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Routing violations
proc routing_violations {tag} {
    set report $::env(REPORTS_DIR)/5_2_eco_drc_$tag.rpt
    drt::check_drc -output_file $report
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# Slew misses that repair can mend
# A macro's read data leave with the macro's own edge, which the wired figures put over the constraints' limit at any
# load, and their sinks stand fixed at the pins, so no repair changes those nets. They are reported and left to
# sign-off, which lists the pins, and the rest are counted.
proc slew_misses {} {
    set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] \
        -filter "direction == output"]
    set on_read {}
    foreach net [get_nets -of_objects $read_pins] {
        foreach pin [get_pins -of_objects $net] { dict set on_read [get_full_name $pin] 1 }
    }
    with_output_to_variable text { report_check_types -max_slew -violators }
    set read 0
    set other 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        if {[dict exists $on_read $pin]} { incr read } else { incr other }
    }
    if {$read + $other != [sta::max_slew_violation_count]} {
        eco_fail "the slew report lists [expr {$read + $other}] misses where the timer counts [sta::max_slew_violation_count]"
    }
    puts "ECO: $read slew misses on the SRAM read data nets, the macros' own edge, left to sign-off"
    return $other
}

proc report_figures {block tag} {
    set routed_nets 0
    set wire_length 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed_nets
            incr wire_length [$wire getLength]
        }
    }
    lassign [read_setup slow] read_setup read_endpoint
    lassign [read_setup fast] read_setup_fast read_endpoint_fast
    set figures [dict create \
        setup [worst_slack -max -corner slow] \
        setup_tns [total_negative_slack -max -corner slow] \
        hold [worst_slack -min -corner fast] \
        hold_tns [total_negative_slack -min -corner fast] \
        slew [slew_misses] \
        capacitance [sta::max_capacitance_violation_count] \
        instances [llength [$block getInsts]] \
        routed_nets $routed_nets \
        wire_um [expr {double($wire_length) / [$block getDbUnitsPerMicron]}] \
        drc [routing_violations $tag]]
    puts [format "ECO %s: setup %.3f ns (TNS %.3f) at slow, hold %.3f ns (TNS %.3f) at fast, %d slew and %d capacitance misses, %d instances, %d routed nets, %.0f um of wire, %d routing violations" \
        $tag {*}[dict values $figures]]
    puts [format "ECO %s: setup at fast %.3f ns" $tag [worst_slack -max -corner fast]]
    puts [format "ECO %s: setup of the macros' reads at slow, the listed miss: %.3f ns at %s" $tag $read_setup $read_endpoint]
    puts [format "ECO %s: setup of the macros' reads at fast, the listed miss: %.3f ns at %s" $tag $read_setup_fast \
        $read_endpoint_fast]
    dict set figures read_setup $read_setup
    dict set figures read_setup_fast $read_setup_fast
    dict set figures setup_fast [worst_slack -max -corner fast]
    if {[dict get $figures slew] > 0 || [dict get $figures capacitance] > 0} {
        report_check_types -max_slew -max_capacitance -violators
    }
    return $figures
}

# Hold on the SRAM paths, one corner a session
# The figures above and the repair below read both corners in one session. Each corner's session reads the layout
# with that corner's extracted parasitics alone (review R43), and its macro inputs and read data endpoints are
# reported beside the two-corner figures. A miss that a session finds is a miss of the ECO. Where the two-corner
# figure of that pin is met, the repair cannot see it, so a macro input gets a delay cell as in the tree's step.
source $::env(PROJECT)/flow/corner_sessions.tcl
set ::sram_valid_procedures_only 1
source $::env(PROJECT)/flow/sram_valid.tcl
set ::sram_valid_procedures_only 0
set ::sram_hold_procedures_only 1
source $::env(PROJECT)/flow/sram_hold.tcl
set ::sram_hold_procedures_only 0

# Misses of the sessions: {kind pin corner seen by the two-corner session} each
proc sram_session_holds {tag} {
    set parasitics {}
    foreach corner {slow fast} {
        dict set parasitics $corner $::env(OBJECTS_DIR)/5_2_eco_${tag}_$corner.spef
    }
    corner::start $::env(OBJECTS_DIR)/5_2_eco_$tag.odb $::env(LOG_DIR)/5_2_eco_$tag $parasitics
    set misses {}
    dict for {corner items} [corner::ask_each [corner::names] {sram_valid::path_slacks $::corner_name min}] {
        set flow {}
        foreach item [sram_valid::path_slacks $corner min] {
            dict set flow [lindex $item 1] [lindex $item 2]
        }
        foreach kind {input read} {
            lassign [sram_valid::worst_of $items $kind] slack pin
            puts [format "ECO %s: SRAM hold at %s in a session of its own, %s: %.3f ns at %s (two-corner session %s)" $tag \
                $corner [expr {$kind eq "input" ? "macro inputs" : "read data"}] $slack $pin \
                [expr {[dict exists $flow $pin] ? [format "%.3f ns" [dict get $flow $pin]] : "none"}]]
        }
        foreach item $items {
            lassign $item kind pin slack
            if {$slack < 0} {
                lappend misses [list $kind $pin $corner [expr {[dict exists $flow $pin] && [dict get $flow $pin] < 0}]]
            }
        }
    }
    corner::check_same
    corner::stop
    return $misses
}

# Clock pin slew at the typical corner
# The specification holds every register's clock pin to 150 ps at tt, a corner that this session does not load. A session of that corner alone reads the routed layout with the kit's nominal extraction, and the
# driver of each clock net with a pin over 135 ps, 10% inside the limit, grows one size in a repair round.
set clock_slew_limit 0.150
set clock_slew_target 0.135
set ::env(TYPICAL_LIB_FILES) [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $::env(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib]
foreach file $::env(TYPICAL_LIB_FILES) {
    if {![file readable $file]} {
        eco_fail "$file is missing"
    }
}

# Clock pins at the typical corner over the target: {pin slew} each, the worst first
proc typical_clock_slews {rc_rules tag} {
    set spef $::env(OBJECTS_DIR)/5_2_eco_${tag}_typical.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.nom.calibre
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_eco_${tag}_$corner.spef
    }
    set flow_corners $::env(SESSION_CORNERS)
    set ::env(SESSION_CORNERS) {typical tt_025C_1v80}
    corner::start $::env(OBJECTS_DIR)/5_2_eco_${tag}_typical.odb $::env(LOG_DIR)/5_2_eco_${tag}_clock [dict create typical $spef]
    set answer [corner::ask typical {
        set found {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
            lappend found [list [get_full_name $pin] [get_property $pin slew_max]]
        }
        list [llength $found] [lsort -real -decreasing -index 1 $found]
    }]
    corner::stop
    set ::env(SESSION_CORNERS) $flow_corners
    lassign $answer count slews
    if {$count < 10000} {
        eco_fail "the typical session found $count clock pins"
    }
    lassign [lindex $slews 0] worst_pin worst
    puts [format "ECO %s: clock pin slew at typical %.1f ps at %s, %d pins" $tag [expr {$worst * 1000}] $worst_pin $count]
    set over {}
    foreach item $slews {
        if {[lindex $item 1] <= $::clock_slew_target} break
        lappend over $item
    }
    return $over
}

# The driver of each named pin's net, one size larger
proc grow_clock_drivers {over} {
    set block [ord::get_db_block]
    set sizes [dict create buf {1 2 4 6 8 12 16} clkbuf {1 2 4 8 16} inv {1 2 4 6 8 12 16} clkinv {1 2 4 8 16}]
    set grown {}
    foreach item $over {
        set pin [get_pins [string map {[ \\[ ] \\]} [lindex $item 0]]]
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [dict exists $grown [$driver getName]]} continue
        set master [[$driver getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_(\d+)$} $master -> family size]} {
            eco_fail "clock net [$net getName] is driven by $master, which has no larger size here"
        }
        set list [dict get $sizes $family]
        set index [lsearch -exact $list $size]
        if {$index < 0 || $index == [llength $list] - 1} {
            eco_fail "clock net [$net getName] is driven by $master, the largest size here"
        }
        set larger sky130_fd_sc_hd__${family}_[lindex $list [expr {$index + 1}]]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster $larger]
        dict set grown [$driver getName] 1
        puts "ECO: [$driver getName] from $master to $larger, [lindex $item 0] at [format %.1f [expr {[lindex $item 1] * 1000}]] ps"
    }
}

extract_corners $rc_rules before
set before [report_figures $block before]
if {[dict get $before setup] > 1e6 || [dict get $before hold] > 1e6} {
    eco_fail "no path is timed at one of the corners"
}
set sram_misses [sram_session_holds before]
set clock_over [typical_clock_slews $rc_rules before]
# A miss is a negative slack or a broken limit. Slack between zero and the flow's margins is left as it is, since
# the router's hold repair pads far past its margin, hundreds of cells for one end just short of it; a repair, once
# started, aims at the margins.
set missed {}
if {[dict get $before setup] < 0} {
    lappend missed "setup"
}
if {[dict get $before setup_fast] < 0} {
    lappend missed "setup at fast"
}
if {[dict get $before hold] < 0} {
    lappend missed "hold"
}
if {[llength $sram_misses]} {
    lappend missed "hold on the SRAM paths at one corner"
}
if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
    lappend missed "slew or capacitance limits"
}
if {[llength $clock_over] && [lindex $clock_over 0 1] > $clock_slew_limit} {
    lappend missed "clock pin slew at typical"
}

# Clean design: written as it came
if {![llength $missed]} {
    file copy $routed $result
    puts [format "ECO: no violation, database unchanged (%.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}]]
    exit 0
}
puts "ECO: repairing [join $missed {, }]"

# Repair rounds
# Wires that repair adds are timed by estimate until they are routed, and extraction has read a few of them up to
# 0.09 ns over the slew limit, so repair aims 10% inside the limits and a round is repeated while misses are left,
# three rounds at most.
set round 0
while {1} {
    incr round
    # Cells and nets before repair
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} {
                lappend nets [[$pin getNet] getName]
            }
        }
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    # Repair
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10

    # SRAM inputs still over their limit
    # Resizing the cell beside the pin does not help where its own input edge is slow, so the pin gets a buf_8 beside
    # it, the cell from which the specification derives the SRAM input slew limit.
    with_output_to_variable report { report_check_types -max_slew -violators }
    foreach line [split $report \n] {
        if {![regexp {^(\S+/(?:addr0|addr1|din0|wmask0|csb0|csb1|web0)(?:\[\d+\])?)\s.*VIOLATED} $line -> name]} continue
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin -buffer_name sram_input -net_name sram_input]
        puts "ECO: buf_8 [get_full_name $buffer] beside $name"
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100

    # Hold, where it misses
    # The input or the setup repair may leave it short. Where neither did, hold repair is skipped and adds no cells.
    if {[worst_slack -min -corner fast] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Macro inputs that only a session of one corner sees short
    foreach item $sram_misses {
        lassign $item kind pin corner seen
        if {$kind eq "input" && !$seen} {
            puts "ECO: [sram_hold::delay $pin] in front of $pin, short at $corner"
        }
    }

    # Clock net drivers, where a clock pin misses at typical
    if {[llength $clock_over] && [lindex $clock_over 0 1] > $clock_slew_limit} {
        grow_clock_drivers $clock_over
    }

    # New, resized and moved cells
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            dict set changed $name $inst
            continue
        }
        lassign [dict get $cells_before $name] master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            dict set changed $name $inst
        }
    }

    # Legal places for those cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Nets to route again
    # Every net on a changed cell, and the nets of cells that repair removed.
    set touched [dict create]
    foreach inst [dict values $changed] {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} {
                dict set touched [[$pin getNet] getName] 1
            }
        }
    }
    set removed 0
    dict for {name cell} $cells_before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
            foreach net_name [lindex $cell 2] {
                dict set touched $net_name 1
            }
        }
    }
    set rerouted 0
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "ECO: [dict size $changed] new, resized or moved cells, $removed removed, $rerouted nets routed again"
    global_route -end_incremental

    # Detailed route with the flow's settings
    set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    detailed_route {*}$route_arguments
    set antenna_rounds 1
    if {[repair_antennas]} {
        detailed_route {*}$route_arguments
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_arguments
        incr antenna_rounds
    }
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log]

    # Figures after repair
    extract_corners $rc_rules after
    set after [report_figures $block after]
    set sram_misses [sram_session_holds after]
    set clock_over [typical_clock_slews $rc_rules after]
    set clock_missed [expr {[llength $clock_over] && [lindex $clock_over 0 1] > $clock_slew_limit}]
    puts "ECO after: $antennas antenna violations"
    if {$round >= 3 || ([dict get $after slew] == 0 && [dict get $after capacitance] == 0 && [dict get $after setup] >= 0 && [dict get $after setup_fast] >= 0 && [dict get $after hold] >= 0 && ![llength $sram_misses] && !$clock_missed)} {
        break
    }
    puts "ECO: round $round left misses, another round"
}
set left {}
foreach {key corner} {read_setup slow read_setup_fast fast} {
    if {[dict get $after $key] < [dict get $before $key] - 0.05} {
        lappend left [format "the macros' reads at %s lengthened from %.3f to %.3f ns" $corner [dict get $before $key] \
            [dict get $after $key]]
    }
}
if {[dict get $after setup] < 0} {
    lappend left "setup"
}
if {[dict get $after setup_fast] < 0} {
    lappend left "setup at fast"
}
if {[dict get $after hold] < 0} {
    lappend left "hold"
}
if {[llength $sram_misses]} {
    lappend left "hold on the SRAM paths at one corner ([lmap item [lrange $sram_misses 0 4] { lrange $item 1 2 }])"
}
if {[dict get $after slew] > 0 || [dict get $after capacitance] > 0} {
    lappend left "slew or capacitance"
}
if {$clock_missed} {
    lappend left "clock pin slew at typical"
}
if {[dict get $after drc] > 0 || $antennas > 0 || ![design_is_routed]} {
    lappend left "routing"
}
if {[llength $left]} {
    eco_fail "violations left after repair: [join $left {, }]"
}
write_db $result
puts [format "ECO: repaired (%.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}]]
