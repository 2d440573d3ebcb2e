# Utilization and clock tree figures of a layout, at each corner
# Reads FIGURES_DEF with LEF_FILES, the Liberty files SLOW_LIB_FILES and FAST_LIB_FILES, the constraints
# FIGURES_SDC and, where given, the parasitics FIGURES_SPEF; writes the table FIGURES_TABLE.

proc fail_run {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {FIGURES_DEF LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES FIGURES_SDC FIGURES_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
foreach path [concat $::env(FIGURES_DEF) $::env(LEF_FILES) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(FIGURES_SDC)] {
    if {![file readable $path]} { fail_run "cannot read $path" }
}

# Design at both corners
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
    }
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
} else {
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
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FIGURES_SPEF)
    }
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        row "$clock tree" - "no port" FAIL
        continue
    }
    set missing [tree_missing $port]
    if {$missing ne ""} {
        row "$clock skew" - "no tree: $missing" FAIL
        continue
    }
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 3
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n\s*(-?[0-9.]+)\s+skew} $text -> early late skew]} {
            row "$clock skew" $corner "latency report not read" FAIL
            continue
        }
        row "$clock insertion delay" $corner [format "%.3f to %.3f ns" $early $late] ok
        row "$clock skew" $corner [format "%.3f ns" $skew] ok
    }
}

# Table
set table [open $::env(FIGURES_TABLE) w]
puts $table "# [file tail $::env(FIGURES_DEF)], clocks with $parasitics parasitics"
puts $table [format "%-22s %-6s %-50s %s" item corner value status]
foreach entry $rows {
    puts $table [format "%-22s %-6s %-50s %s" {*}$entry]
}
close $table
foreach entry $rows {
    puts [format "%-22s %-6s %-50s %s" {*}$entry]
}
if {$failures} {
    puts "FAIL $failures figures"
    exit 1
}
puts "PASS figures"
