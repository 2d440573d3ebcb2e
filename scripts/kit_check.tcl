#!/usr/bin/env tclsh
# Withdrawn 512x32 views left in a copy of the kit's SRAM library; fails if there is one

# A view of the withdrawn macro is a file or folder whose name says 32x512 or 2kbyte, in any case, or a file that
# defines a cell of such a name: a LEF MACRO, a Liberty cell, a Verilog module, a SPICE subcircuit or a GDS
# structure.
set withdrawn_name {(?i)(32x512|2kbyte)}
set withdrawn_cell {[A-Za-z0-9_]*(?:32[xX]512|2[kK][bB][yY][tT][eE])[A-Za-z0-9_]*}

proc withdrawn_definition {path} {
    global withdrawn_cell
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    set patterns [list \
        "(?in)^\\s*MACRO\\s+$withdrawn_cell" \
        "(?in)^\\s*module\\s+$withdrawn_cell" \
        "(?in)^\\s*\\.subckt\\s+$withdrawn_cell" \
        "(?i)\\mcell\\s*\\(\\s*\"?$withdrawn_cell" \
        "\x06\x06$withdrawn_cell"]
    foreach pattern $patterns {
        if {[regexp -- $pattern $text found]} {
            return [string trim [string map [list \x06 {}] $found]]
        }
    }
    return ""
}

proc withdrawn_mention {path} {
    global withdrawn_cell
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[regexp -- $withdrawn_cell $text found]} {
        return $found
    }
    return ""
}

# Every file and folder below a folder, as paths relative to it
proc library_files {root {folder ""}} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory [file join $root $folder] *]] {
        set relative [file join {*}[lrange [file split $path] [llength [file split $root]] end]]
        lappend found $relative
        if {[file isdirectory $path]} {
            lappend found {*}[library_files $root $relative]
        }
    }
    return $found
}

# Withdrawn views in a library copy, each as {PATH REASON}
proc withdrawn_views {root} {
    global withdrawn_name
    set views {}
    foreach relative [library_files $root] {
        set path [file join $root $relative]
        if {[regexp -- $withdrawn_name [file tail $relative]]} {
            lappend views [list $relative "named so"]
        } elseif {[file isfile $path]} {
            set definition [withdrawn_definition $path]
            if {$definition ne ""} {
                lappend views [list $relative "defines $definition"]
            }
        }
    }
    return $views
}

# Check of a copy, written to RECORD
proc check_library {root record} {
    set files 0
    set mentions {}
    foreach relative [library_files $root] {
        set path [file join $root $relative]
        if {[file isfile $path]} {
            incr files
        }
    }
    set left [withdrawn_views $root]
    set channel [open $record w]
    puts $channel "library $root"
    puts $channel "files $files"
    puts $channel "withdrawn views left [llength $left]"
    foreach view $left {
        puts $channel "left [lindex $view 0] ([lindex $view 1])"
    }

    # Files that only name the macro, such as a leaf cell's pointer to the layout it was drawn in, are listed apart
    foreach relative [library_files $root] {
        set path [file join $root $relative]
        if {[file isfile $path] && [lsearch -exact -index 0 $left $relative] < 0} {
            set mention [withdrawn_mention $path]
            if {$mention ne ""} {
                puts $channel "names without defining $relative ($mention)"
            }
        }
    }
    close $channel
    return $left
}

if {[info exists argv0] && [file tail $argv0] eq "kit_check.tcl"} {
    lassign $argv root record
    if {$root eq "" || $record eq ""} {
        puts stderr "usage: kit_check.tcl LIBRARY_COPY RECORD"
        exit 2
    }
    if {![file isdirectory $root]} {
        puts stderr "kit_check: no library copy at $root"
        exit 1
    }
    set left [check_library $root $record]
    if {[llength $left]} {
        foreach view $left {
            puts stderr "kit_check: withdrawn view left: [lindex $view 0] ([lindex $view 1])"
        }
        exit 1
    }
    puts "kit_check: no withdrawn view in $root"
}
