# Utilization and clock tree figures of a layout, at one corner a run

proc fail_run {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {FIGURES_DEF FIGURES_CORNER LEF_FILES LIB_FILES FIGURES_SDC FIGURES_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
foreach path [concat $::env(FIGURES_DEF) $::env(LEF_FILES) $::env(LIB_FILES) $::env(FIGURES_SDC)] {
    if {![file readable $path]} { fail_run "cannot read $path" }
}
set corner $::env(FIGURES_CORNER)

# Design at one corner, so that each pin's arrival is that corner's
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FIGURES_DEF)
read_sdc $::env(FIGURES_SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set rows {}
set failures 0
proc row {item corner value status} {
    lappend ::rows [list $item $corner $value $status]
    if {$status ne "ok"} { incr ::failures }
}

# Utilization: cells and macros over the core, fill and decap left out
# It does not depend on the corner, so only the run that starts the table gives it.
set first [expr {![file exists $::env(FIGURES_TABLE)]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
    row utilization - "no core or no cells" FAIL
} elseif {$first} {
    row "cell area" - [format "%.0f um2" $cell_area] ok
    row "macro area" - [format "%.0f um2" $macro_area] ok
    row "core area" - [format "%.0f um2" $core_area] ok
    row utilization - [format "%.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] ok
}

# Clock network: repeaters and clock gates from the port down to the sinks
proc passes_clock {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|s?dlclkp)_} [[$inst getMaster] getName]
}
proc clock_loads {net} {
    lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}
proc widest_net {net depth} {
    if {$depth > 64} { return -1 }
    set widest [llength [clock_loads $net]]
    foreach pin [clock_loads $net] {
        set inst [$pin getInst]
        if {![passes_clock $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set widest [expr {max($widest, [widest_net [$output getNet] [expr {$depth + 1}]])}]
            }
        }
    }
    return $widest
}

# A built tree drives its sinks from small leaf nets below at least one buffer. Before it, the port's own net
# reaches clock pins, and one net carries hundreds of them.
set leaf_limit 64
proc tree_missing {port} {
    set net [$port getNet]
    set direct [llength [lmap pin [clock_loads $net] { expr {[passes_clock [$pin getInst]] ? [continue] : $pin} }]]
    if {$direct} { return "the port's net reaches $direct clock pins" }
    set widest [widest_net $net 0]
    if {$widest < 0} { return "the clock network is deeper than 64 levels" }
    if {$widest > $::leaf_limit} { return "a net of the clock drives $widest pins" }
    return ""
}

if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# Clock arrival at each sink: earliest at the early derate, latest at the late one, macros apart from registers
proc spread {pins} {
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    set late [lmap pin $pins { get_property $pin arrival_max_rise }]
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        row "$clock tree" $corner "no port" FAIL
        continue
    }
    set missing [tree_missing $port]
    if {$missing ne ""} {
        row "$clock skew" $corner "no tree: $missing" FAIL
        continue
    }
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        row "$clock skew" $corner "no register clock pin found" FAIL
        continue
    }
    lassign [spread $registers] early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        row "$clock skew" $corner "no arrival at the registers" FAIL
        continue
    }
    row "$clock insertion delay" $corner [format "%.3f to %.3f ns at %d registers" $early $late [llength $registers]] ok
    row "$clock skew" $corner [format "%.3f ns" [expr {$late - $early}]] ok
    if {[llength $macros]} {
        lassign [spread $macros] early late
        row "$clock at macros" $corner [format "%.3f to %.3f ns at %d pins" $early $late [llength $macros]] ok
    }
}

# Table
set table [open $::env(FIGURES_TABLE) a]
if {$first} {
    puts $table "# [file tail $::env(FIGURES_DEF)], clocks with $parasitics parasitics"
    puts $table [format "%-22s %-6s %-50s %s" item corner value status]
}
foreach entry $rows {
    puts $table [format "%-22s %-6s %-50s %s" {*}$entry]
}
close $table
puts "clock figures at $corner with $parasitics parasitics"
foreach entry $rows {
    puts [format "%-22s %-6s %-50s %s" {*}$entry]
}
if {$failures} {
    puts "FAIL $failures figures"
    exit 1
}
puts "PASS figures"
