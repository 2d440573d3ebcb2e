# Slew limit of every pin on a net that a cell drives, in one mode at one corner

proc fail_run {message} {
    puts "FAIL slew limits: $message"
    exit 1
}

foreach name {SLEW_DEF LEF_FILES LIB_FILES SLEW_SDC SLEW_MODE SLEW_CORNER SLEW_ROLE SLEW_LIMIT_NS SLEW_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
set limit $::env(SLEW_LIMIT_NS)
if {![string is double -strict $limit] || $limit <= 0} { fail_run "SLEW_LIMIT_NS is not a time in ns: $limit" }
foreach path [concat $::env(SLEW_DEF) $::env(LEF_FILES) $::env(LIB_FILES) $::env(SLEW_SDC)] {
    if {![file readable $path]} { fail_run "cannot read $path" }
}
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)

# Layout and this corner's libraries
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SLEW_DEF)

# Mode constraints after the tree, read as sign-off reads them
# The limits that the timer finds do not depend on parasitics, so none are read.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $::env(SLEW_ROLE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(SLEW_ROLE)
set ::clock_tree_built 1
foreach sdc $::env(SLEW_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Nets that a cell drives
# A net driven by a macro pin, such as the SRAM read data, is left out. A net driven by an input port is kept for
# its cell pins. The port pins themselves are not covered, since the timer's report of a net lists cell pins only.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
if {[dict size $macros] == 0} { fail_run "no macro found in the layout" }
set inputs {}
foreach terminal [$block getBTerms] {
    if {[$terminal getIoType] eq "INPUT"} { dict set inputs [[$terminal getNet] getName] 1 }
}
set nets {}
set macro_nets 0
foreach net [get_nets -hierarchical *] {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0 && ![dict exists $inputs [get_full_name $net]]} continue
    set from_macro 0
    foreach driver $drivers {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $driver]]]} { set from_macro 1 }
    }
    if {$from_macro} {
        incr macro_nets
        continue
    }
    lappend nets $net
}
if {[llength $nets] == 0} { fail_run "no net driven by a cell" }

# Limit of each pin, as the timer reports it for the net
# Every pin of the net must be listed: a pin that the timer leaves out has no limit at all.
set checked 0
set loose {}
set missing {}
foreach net $nets {
    set pins [get_pins -of_objects $net]
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count [expr {[llength $pins] + 1}] -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set limits {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+\((MET|VIOLATED)\)$} [string trim $line] -> name value]} {
            dict set limits $name $value
        }
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        incr checked
        if {![dict exists $limits $name]} {
            lappend missing $name
            continue
        }
        set value [dict get $limits $name]
        if {$value > $limit + 1e-6} {
            lappend loose [list $value $name]
        }
    }
}

set line [format "%-13s %-6s %6d nets %7d pins %5d macro nets left out %5d limits over %s ns %5d pins without one" \
              $corner $mode [llength $nets] $checked $macro_nets [llength $loose] $limit [llength $missing]]
set table [open $::env(SLEW_TABLE) a]
puts $table $line
close $table
puts $line

# Pins held looser than the limit, or not at all
if {[llength $loose] || [llength $missing]} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $loose] 0 19] {
        puts [format "  limit %8.4f ns  %s" {*}$entry]
    }
    foreach name [lrange $missing 0 19] {
        puts "  no limit  $name"
    }
    puts "FAIL slew limits: [llength $loose] pins held looser than $limit ns and [llength $missing] without a limit\
          at $corner in $mode"
    exit 1
}
puts "PASS slew limits: every pin on a net that a cell drives is held to $limit ns or less at $corner in $mode"
