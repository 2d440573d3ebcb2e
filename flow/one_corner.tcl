# One corner's session of the flow's database, driven by the flow's session (flow/corner_sessions.tcl)

set corner_name $::env(CORNER_NAME)
define_corners $corner_name
foreach library $::env(CORNER_LIB_FILES) {
    read_liberty -corner $corner_name $library
}
read_db $::env(CORNER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The corner as sign-off gives it to the constraints
foreach {name value} [list SIGNOFF_CORNER $::env(CORNER_SIGNOFF_NAME) SIGNOFF_ROLE $corner_name SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
source $::env(PROJECT)/flow/flow_constraints.tcl
set_propagated_clock [all_clocks]

# The corner's extracted parasitics where the layout is routed, the placement's estimate otherwise
if {$::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
} else {
    estimate_parasitics -placement
}

source $::env(PROJECT)/flow/corner_sessions.tcl
set ::sram_valid_procedures_only 1
source $::env(PROJECT)/flow/sram_valid.tcl
set ::sram_valid_procedures_only 0

namespace eval session {}

proc session::describe {} {
    format "%s as %s, %d libraries, %d instances, %s" $::corner_name $::SIGNOFF_CORNER [llength $::env(CORNER_LIB_FILES)] \
        [llength [[ord::get_db_block] getInsts]] [expr {$::env(CORNER_SPEF) eq "" ? "estimated parasitics" : "extracted parasitics"}]
}

# Questions by name
proc session::pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    return $pin
}

proc session::arrivals {names} {
    lmap name $names { sram_valid::arrival_or_none [session::pin $name] $::corner_name }
}

proc session::slews {names} {
    lmap name $names { get_property [session::pin $name] slew_max }
}

# Hold of each register clock and data pin pair, and the valid time of each macro clock pin and its read data
proc session::holds {pairs} {
    lmap pair $pairs { sram_valid::hold_time [pin [lindex $pair 0]] [pin [lindex $pair 1]] $::corner_name }
}

proc session::valid_times {clocks} {
    lmap name $clocks {
        set macro [string range $name 0 [expr {[string last / $name] - 1}]]
        sram_valid::valid_time [pin $name] [get_pins $macro/dout[string index $name end]\[*\]] $::corner_name
    }
}

# One line in, one line out
# Each line holds a mode, the changes to apply in order and a question. The answer follows a marker on a line of its
# own, since the session's own messages share the channel.
while {[gets stdin line] >= 0} {
    lassign [encoding convertfrom utf-8 [binary decode base64 $line]] mode changes question
    if {$mode eq "exit"} break
    set status [catch {
        foreach change $changes {
            uplevel #0 $change
        }
        if {$mode eq "answer"} {
            uplevel #0 $question
        }
    } answer]
    puts "\n$::corner::marker $status [binary encode base64 [encoding convertto utf-8 $answer]]"
    flush stdout
}
