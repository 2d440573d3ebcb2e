# Sessions of one corner each beside the flow's own

# With several corners loaded, a clock whose latency the constraints declare for each corner can take only one
# corner's figure, so the SRAM clock step and its checks read their figures from sessions that load one corner each,
# with that corner's libraries and constraints, as sign-off does (review R43). The flow's session writes its
# database, each corner's session reads it, and every later change that the flow's session makes is sent to them by
# name, so that all sessions hold the same layout. The flow's session chooses and applies.
namespace eval corner {
    variable sessions {}
    variable journal {}
    variable logs {}
    variable marker "@@corner@@"
}

namespace eval edit {}

# Changes by name, which every session can apply

proc edit::inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc edit::net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc edit::create {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc edit::create_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc edit::connect {inst term net} {
    [[inst $inst] findITerm $term] connect [net $net]
}

proc edit::disconnect {inst term} {
    [[inst $inst] findITerm $term] disconnect
}

proc edit::move {inst x y} {
    [inst $inst] setLocation $x $y
}

proc edit::place {inst x y orient status} {
    set handle [inst $inst]
    $handle setOrient $orient
    $handle setLocation $x $y
    $handle setPlacementStatus $status
}

proc edit::swap {inst master} {
    [inst $inst] swapMaster [[ord::get_db] findMaster $master]
}

proc edit::destroy {inst} {
    odb::dbInst_destroy [inst $inst]
}

proc edit::destroy_net {net} {
    odb::dbNet_destroy [net $net]
}

# Count and digest of every instance's master, place and connections
# The flow's session compares its own with each corner session's, so that no session can drift unseen.
proc edit::digest {} {
    set text {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend text [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                lappend text [[$term getNet] getName]
            }
        }
    }
    list [llength [[ord::get_db_block] getInsts]] [llength [[ord::get_db_block] getNets]] [zlib crc32 [join $text " "]]
}

# The flow's side

proc corner::running {} {
    variable sessions
    expr {[dict size $sessions] > 0}
}

proc corner::names {} {
    variable sessions
    dict keys $sessions
}

# Apply a change here and send it to every corner session with the next question
proc corner::apply {command} {
    variable journal
    uplevel #0 $command
    if {[running]} {
        lappend journal $command
    }
}

# Send a change to the corner sessions only, such as an estimate that only they read
proc corner::send {command} {
    variable journal
    if {[running]} {
        lappend journal $command
    }
}

proc corner::create {name master x y} {
    apply [list edit::create $name $master [expr {round($x)}] [expr {round($y)}]]
    [ord::get_db_block] findInst $name
}

proc corner::create_net {name} {
    apply [list edit::create_net $name]
    [ord::get_db_block] findNet $name
}

proc corner::connect {inst term net} {
    apply [list edit::connect [$inst getName] $term [$net getName]]
}

proc corner::disconnect {inst term} {
    apply [list edit::disconnect [$inst getName] $term]
}

proc corner::move {inst x y} {
    apply [list edit::move [$inst getName] [expr {round($x)}] [expr {round($y)}]]
}

proc corner::swap {inst master} {
    apply [list edit::swap [$inst getName] $master]
}

proc corner::destroy {inst} {
    apply [list edit::destroy [$inst getName]]
}

proc corner::destroy_net {net} {
    apply [list edit::destroy_net [$net getName]]
}

# Legal places here, and every cell that moved sent by its place
# The legalizer's settings (padding among them) live in this session only, so the corner sessions take the result.
proc corner::legalize {} {
    set before {}
    if {[running]} {
        foreach inst [[ord::get_db_block] getInsts] {
            dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    detailed_placement
    if {![running]} {
        return
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            send [list edit::place $name {*}$now]
        }
    }
}

# Start one session for each corner on the database as it stands, each with a log of its own, and with the corner's
# extracted parasitics where a file is given for it
# Each entry of SESSION_CORNERS is the flow's corner and the sign-off corner that its constraints are given.
proc corner::start {database log_stem {parasitics {}}} {
    variable sessions
    variable journal
    variable logs
    if {![info exists ::env(SESSION_CORNERS)] || [llength $::env(SESSION_CORNERS)] % 2} {
        utl::error FLW 980 "SESSION_CORNERS must pair each flow corner with its sign-off corner"
    }
    write_db $database
    set journal {}
    foreach {name signoff_name} $::env(SESSION_CORNERS) {
        set libraries $::env([string toupper $name]_LIB_FILES)
        set log ${log_stem}_$name.log
        set spef [expr {[dict exists $parasitics $name] ? [dict get $parasitics $name] : ""}]
        set command [list env CORNER_NAME=$name CORNER_SIGNOFF_NAME=$signoff_name CORNER_LIB_FILES=$libraries \
            CORNER_DB=$database CORNER_SPEF=$spef [info nameofexecutable] -no_splash -threads 1 -exit \
            $::env(PROJECT)/flow/one_corner.tcl 2>@1]
        set channel [open |$command r+]
        fconfigure $channel -buffering line -translation lf
        dict set sessions $name $channel
        dict set logs $name [list $log [open $log w]]
    }
    foreach name [names] {
        utl::info FLW 981 "corner session $name: [ask $name session::describe]"
    }
}

proc corner::stop {} {
    variable sessions
    variable logs
    dict for {name channel} $sessions {
        puts $channel [binary encode base64 [encoding convertto utf-8 [list exit {} {}]]]
        catch {close $channel}
        close [lindex [dict get $logs $name] 1]
    }
    set sessions {}
    set logs {}
}

# A question to some sessions, after the changes not yet sent; the answers by corner
# Every session takes the changes, so every one answers, and only the answers of those asked are kept.
proc corner::ask_each {names script} {
    variable sessions
    variable journal
    variable logs
    variable marker
    foreach name [names] {
        set mode [expr {$name in $names ? "answer" : "apply"}]
        puts [dict get $sessions $name] [binary encode base64 [encoding convertto utf-8 [list $mode $journal $script]]]
    }
    set journal {}
    set answers {}
    set failed {}
    foreach name [names] {
        lassign [dict get $logs $name] log_name log
        set channel [dict get $sessions $name]
        while {1} {
            if {[gets $channel text] < 0} {
                utl::error FLW 982 "corner session $name ended; its log is $log_name"
            }
            if {[string match "$marker *" $text]} break
            puts $log $text
        }
        flush $log
        lassign $text - status answer
        set answer [encoding convertfrom utf-8 [binary decode base64 $answer]]
        if {$status != 0} {
            lappend failed "$name: $answer"
        } elseif {$name in $names} {
            dict set answers $name $answer
        }
    }
    if {[llength $failed]} {
        utl::error FLW 982 "corner session [join $failed {; }]"
    }
    return $answers
}

proc corner::ask {name script} {
    dict get [ask_each [list $name] $script] $name
}

# Every session's digest against this one's
proc corner::check_same {} {
    set own [edit::digest]
    dict for {name digest} [ask_each [names] edit::digest] {
        if {$digest ne $own} {
            utl::error FLW 983 "corner session $name holds another layout: $digest against $own"
        }
    }
    utl::info FLW 983 "corner sessions hold the same layout: [lindex $own 0] instances, [lindex $own 1] nets"
}
