# Metal-only ECO of release 1.1: the oscillator correction word limited to 12 bits

set started [clock milliseconds]

proc eco_fail {message} {
    puts "ECO: FAIL $message"
    exit 1
}

# Inputs
foreach name {ECO_START_DB ECO_START_SDC RESULTS_DIR REPORTS_DIR OBJECTS_DIR PLATFORM_DIR CONSTRAINTS_SDC SLOW_LIB_FILES FAST_LIB_FILES
        DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        eco_fail "$name is not set"
    }
}
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create slow $rules_dir/rules.openrcx.sky130A.max.calibre fast $rules_dir/rules.openrcx.sky130A.min.calibre]
foreach file [list $::env(ECO_START_DB) $::env(ECO_START_SDC) $::env(CONSTRAINTS_SDC) $::env(PLATFORM_DIR)/setRC.tcl {*}[dict values $rc_rules] \
        {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)] {
    if {![file readable $file]} {
        eco_fail "$file is missing"
    }
}
set result $::env(RESULTS_DIR)/6_1_fill.odb
file delete $result $::env(RESULTS_DIR)/6_1_fill.sdc

# Corners and database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as sign-off's functional mode
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Start state
# Every cell's master, place and orientation, and a summary of every net's wiring (length, entries, box), to show
# afterwards what the ECO changed.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_signature $net]
}

# Objects of the change
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no cell $name"
    }
    return $inst
}
proc word_flop {bit} {
    find_inst [format {u_midamble_estimator.word\[%d\]$_DFF_P_} $bit]
}
proc pin {inst name} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL"} {
        eco_fail "[$inst getName] has no pin $name"
    }
    return $pin
}
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    eco_fail "net [$net getName] has no driving cell"
}

# Registered upper bits of the word
foreach bit {11 12 13 14 15} {
    set upper($bit) [[pin [word_flop $bit] Q] getNet]
}

# Saturating gates of the lower bits
# Each lower bit of the word is one OR-AND-invert gate whose last OR input is the negative-overflow net and whose B1
# input is the inverted positive-overflow net of the 16-bit saturation, shared by all eleven bits.
set negative_pins {}
set positive_pins {}
for {set bit 0} {$bit <= 10} {incr bit} {
    set gate [driver_of [[pin [word_flop $bit] D] getNet]]
    while {[string match *__buf_* [[$gate getMaster] getName]]} {
        set gate [driver_of [[pin $gate A] getNet]]
    }
    switch -glob [[$gate getMaster] getName] {
        *__o21ai_* { lappend negative_pins [pin $gate A2] }
        *__o31ai_* { lappend negative_pins [pin $gate A3] }
        default { eco_fail "word bit $bit is driven by [[$gate getMaster] getName], not an OR-AND-invert gate" }
    }
    lappend positive_pins [pin $gate B1]
}
set negative [lsort -unique [lmap pin $negative_pins { [$pin getNet] getName }]]
set positive [lsort -unique [lmap pin $positive_pins { [$pin getNet] getName }]]
if {[llength $negative] != 1 || [llength $positive] != 1} {
    eco_fail "the lower bits share no single overflow nets: $negative / $positive"
}
set negative [$block findNet $negative]
set positive [$block findNet $positive]

# Release loads of bits 11 to 14
# Every input on those register outputs but the scan chain's next flop takes the sign instead.
set release_pins {}
foreach bit {11 12 13 14} {
    foreach load [$upper($bit) getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
            lappend release_pins $load
        }
    }
}

# Spare cells
# The three clusters nearest the word register, as the gate-level plan derives.
set spares {}
foreach name {c22_buf_1 c22_inv_1 c22_inv_2 c22_nand_1 c22_nand_2 c22_nor_1 c22_mux_1
        c34_nor_1 c34_inv_1 c34_inv_2 c34_nand_2 c34_mux_1
        c48_nand_1 c48_nand_2 c48_inv_1 c48_mux_1} {
    set spare [find_inst spare_$name]
    foreach input [$spare getITerms] {
        if {[$input isInputSignal] && ([$input getNet] eq "NULL" || ![string match spare_*_low [[$input getNet] getName]]) } {
            eco_fail "spare_$name is not free: [[$input getMTerm] getName] is on [[$input getNet] getName]"
        }
    }
    dict set spares $name $spare
}
set tie_nets [lsort -unique [lmap name [dict keys $spares] { $block findNet spare_[lindex [split $name _] 0]_low }]]

# Netlist edit
# The global router follows every connection made from here on, so that it routes the touched nets alone.
if {!$plan_only} {
    global_route -start_incremental
}
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        eco_fail "net $name exists"
    }
    touch $net
    return $net
}
proc move {pin net} {
    if {[$pin getNet] ne "NULL"} {
        touch [$pin getNet]
    }
    $pin disconnect
    $pin connect $net
    touch $net
}
proc gate {name inputs output} {
    global spares
    set spare [dict get $spares $name]
    $spare setDoNotTouch 0
    foreach {pin_name net} $inputs {
        move [pin $spare $pin_name] $net
    }
    foreach pin [$spare getITerms] {
        if {[$pin isOutputSignal]} {
            move $pin $output
        }
    }
}

foreach net $tie_nets {
    $net setDoNotTouch 0
}
set sign [new_net eco_sign]
set sign_n [new_net eco_sign_n]
set release_sign [new_net eco_release_sign]
set nand_11_12 [new_net eco_nand_11_12]
set nand_13_14 [new_net eco_nand_13_14]
set nor_11_12 [new_net eco_nor_11_12]
set or_13_14 [new_net eco_or_13_14]
set all_ones [new_net eco_all_ones]
set not_all_ones [new_net eco_not_all_ones]
set nor_13_14 [new_net eco_nor_13_14]
set any_one [new_net eco_any_one]
set limit [new_net eco_limit]
set limit_negative_n [new_net eco_limit_negative_n]
set negative_n [new_net eco_negative_overflow_n]
set negative_limited [new_net eco_negative_limited]
set positive_limited_n [new_net eco_positive_limited_n]

# Upper bits and the sign (cluster 22)
# The sign leaves twice: through the buffer to the two far clusters, and through two inverters to the release
# loads beside the word register, because one driver for all eight loads breaks the slew limit.
gate c22_buf_1 [list A $upper(15)] $sign
gate c22_inv_1 [list A $upper(15)] $sign_n
gate c22_inv_2 [list A $sign_n] $release_sign
gate c22_nand_1 [list A $upper(11) B $upper(12)] $nand_11_12
gate c22_nand_2 [list A $upper(13) B $upper(14)] $nand_13_14
gate c22_nor_1 [list A $upper(11) B $upper(12)] $nor_11_12
gate c22_mux_1 [list A0 $upper(14) A1 $upper(13) S $upper(13)] $or_13_14

# Limit: the registered bits 14 to 11 differ from the sign (cluster 34)
gate c34_nor_1 [list A $nand_11_12 B $nand_13_14] $all_ones
gate c34_inv_2 [list A $all_ones] $not_all_ones
gate c34_inv_1 [list A $or_13_14] $nor_13_14
gate c34_nand_2 [list A $nor_11_12 B $nor_13_14] $any_one
gate c34_mux_1 [list A0 $any_one A1 $not_all_ones S $sign] $limit

# Overflow nets of the lower bits (cluster 48)
# Under the limit the positive net takes the sign and the negative one is forced high for a negative sign, so each
# lower bit becomes the inverted sign.
gate c48_mux_1 [list A0 $positive A1 $sign S $limit] $positive_limited_n
gate c48_nand_1 [list A $limit B $sign] $limit_negative_n
gate c48_inv_1 [list A $negative] $negative_n
gate c48_nand_2 [list A $negative_n B $limit_negative_n] $negative_limited
foreach load $negative_pins {
    move $load $negative_limited
}
foreach load $positive_pins {
    move $load $positive_limited_n
}
foreach load $release_pins {
    move $load $release_sign
}
foreach spare [dict values $spares] {
    $spare setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "ECO: [dict size $spares] spare cells used, [llength $negative_pins] + [llength $positive_pins] overflow pins and [llength $release_pins] release pins moved, [dict size $touched] nets touched"

# Estimate before routing
estimate_parasitics -placement
puts "ECO plan estimate at the slow corner"
foreach net [lsort [dict keys $touched]] {
    set db_net [dict get $touched $net]
    set box [$db_net getTermBBox]
    set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($units)}]
    set loads 0
    foreach pin [$db_net getITerms] {
        incr loads [$pin isInputSignal]
    }
    set paths [find_timing_paths -through [get_nets $net] -path_delay max -corner slow]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "ECO plan: %-28s %3d loads  %7.1f um box  slack %s ns" $net $loads $hpwl $slack]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$plan_only} {
    report_checks -through [get_nets eco_limit] -path_delay max -corner slow -format full_clock_expanded -fields {capacitance slew fanout}
    exit 0
}

# Routing of the touched nets
# Their old wires are taken off, and the global and detailed routers route them among the fixed wiring of the rest.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

# Cells as they were
# The same cells in the same places, with the same masters and orientations, spares and fill included.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
        continue
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]} {
        lappend changed "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}

# Nets whose wiring changed
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}
set file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
set outside [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]

# Timing with extracted wires
foreach corner {slow fast} {
    set spef $::env(OBJECTS_DIR)/6_0_eco_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $spef
    read_spef -corner $corner $spef
}
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
drt::check_drc -output_file $::env(REPORTS_DIR)/6_0_eco_check_drc.rpt
set violations 0
set file [open $::env(REPORTS_DIR)/6_0_eco_check_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $file
report_checks -through [get_nets eco_limit] -path_delay max -corner slow -format full_clock_expanded -fields {capacitance slew fanout}
report_checks -through [get_nets eco_positive_limited_n] -path_delay max -corner slow -fields {capacitance slew fanout}
report_checks -through [get_nets eco_positive_limited_n] -path_delay min -corner fast -fields {capacitance slew fanout}
puts [format "ECO figures: setup %.3f ns at slow, hold %.3f ns at fast, %d slew and %d capacitance misses, %d routing violations, %d antenna violations, %d cells changed, %d nets rerouted (%d outside the touched nets)" \
    $setup $hold $slews $capacitances $violations $antennas [llength $changed] [llength $rerouted] [llength $outside]]
if {[llength $outside]} {
    puts "ECO: rerouted outside the touched nets: [join [lrange $outside 0 40] { }]"
}

set left {}
if {$setup < 0 || $hold < 0} {
    lappend left "slack"
}
if {$slews > 0 || $capacitances > 0} {
    lappend left "slew or capacitance"
}
if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
    lappend left "routing"
}
if {[llength $outside]} {
    lappend left "[llength $outside] nets rerouted beyond the touched ones"
}
if {[llength $changed]} {
    lappend left "cells: [join [lrange $changed 0 10] {, }]"
}
if {[llength $left]} {
    eco_fail "left after the ECO: [join $left {; }]"
}
write_db $result
file copy $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "ECO: done (%.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}]]
