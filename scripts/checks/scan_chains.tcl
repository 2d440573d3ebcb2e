# Scan chains traced through a stitched netlist, for the shift simulation

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {LEF_FILES OUT_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach lef $::env(LEF_FILES) {
    if {![file readable $lef]} { fail "cannot read $lef" }
    read_lef $lef
}
file mkdir $::env(OUT_DIR)
set netlist [file join $::env(OUT_DIR) netlist.v]

# Layout or netlist
if {[info exists ::env(SCAN_LAYOUT)] && $::env(SCAN_LAYOUT) ne ""} {
    if {![file readable $::env(SCAN_LAYOUT)]} { fail "cannot read the layout $::env(SCAN_LAYOUT)" }
    read_def $::env(SCAN_LAYOUT)
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__*} $netlist
    set source $::env(SCAN_LAYOUT)
} elseif {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
    if {![file readable $::env(SCAN_NETLIST)]} { fail "cannot read the netlist $::env(SCAN_NETLIST)" }
    read_verilog $::env(SCAN_NETLIST)
    link_design lugworm
    file copy -force $::env(SCAN_NETLIST) $netlist
    set source $::env(SCAN_NETLIST)
} else {
    fail "neither SCAN_LAYOUT nor SCAN_NETLIST is set"
}
set block [ord::get_db_block]

proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName] }
proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_} [[$inst getMaster] getName]
}
proc is_inverter {inst} { regexp {^sky130_fd_sc_hd__(bufinv|inv|clkinv|clkinvlp)_} [[$inst getMaster] getName] }

proc loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend found $pin }
    }
    return $found
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return NULL
}

# Scan data pins and scan outputs that a net reaches through repeaters, each with its inversions (mod 2)
proc reached {net parity} {
    set found {}
    foreach term [$net getBTerms] {
        if {[string match {scan_out*} [$term getName]]} { lappend found [list port [$term getName] $parity] }
    }
    foreach pin [loads $net] {
        set inst [$pin getInst]
        if {[is_repeater $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend found {*}[reached $next [expr {($parity + [is_inverter $inst]) % 2}]] }
        } elseif {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $parity]
        }
    }
    return $found
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set source ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set source $pin }
        }
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set next ""
        foreach name {CLK A} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set next [$pin getNet]
                break
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# Scan flops of the netlist
# Spare flops (spare_*) hold tied inputs for a later metal-only ECO and join no chain; they are counted apart.
set all_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    dict set all_flops [$inst getName] ""
}
if {[dict size $all_flops] == 0} { fail "no scan flop in $source" }

# Chains from each scan_in port
set chains {}
for {set index 0} {1} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    if {$net eq "NULL"} { fail "scan_in\[$index\] drives nothing" }
    set parity 0
    set length 0
    set clocks {}
    set edges {}
    set ending ""
    while {1} {
        set found [reached $net $parity]
        set where [expr {$length ? "after flop $length" : "at scan_in"}]
        if {[llength $found] == 0} {
            fail "chain $index stops $where, reaching no scan data pin and no scan_out"
        }
        if {[llength $found] > 1} {
            fail "chain $index forks $where into [llength $found] scan data pins or outputs"
        }
        lassign [lindex $found 0] kind object parity
        if {$kind eq "port"} {
            set ending $object
            break
        }
        set name [$object getName]
        if {[dict get $all_flops $name] ne ""} { fail "flop $name is on chains [dict get $all_flops $name] and $index" }
        dict set all_flops $name $index
        incr length
        set clock_pin [$object findITerm CLK]
        dict set edges rising 1
        if {$clock_pin eq "NULL"} {
            set clock_pin [$object findITerm CLK_N]
            dict set edges falling 1
        }
        dict set clocks [clock_root [$clock_pin getNet]] 1
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} { fail "chain $index stops at $name, whose Q drives nothing" }
    }
    if {$ending ne "scan_out\[$index\]"} { fail "chain $index ends at $ending, not scan_out\[$index\]" }
    if {$length == 0} { fail "chain $index holds no flop" }
    if {[dict size $clocks] != 1 || [dict keys $clocks] ni {clk pclk}} { fail "chain $index is clocked by {[dict keys $clocks]}" }
    if {[dict keys $edges] ne "rising"} { fail "chain $index holds flops on a falling edge" }
    lappend chains [list $index [dict keys $clocks] $length $parity]
}
if {[llength $chains] == 0} { fail "no scan_in port" }
set unchained [lmap {name chain} $all_flops { expr {$chain eq "" ? $name : [continue]} }]
if {[llength $unchained]} {
    fail "[llength $unchained] of [dict size $all_flops] scan flops on no chain, such as [lindex $unchained 0]"
}

# Chain table and the bench's include file
set table [open [file join $::env(OUT_DIR) chains.txt] w]
puts $table "# chain clock length inverted, traced in $source"
foreach chain $chains {
    puts $table [join $chain " "]
}
close $table

set include [open [file join $::env(OUT_DIR) scan_chains.svh] w]
puts $include "// Generated by scripts/checks/scan_chains.tcl from $source"
puts $include "localparam int CHAINS = [llength $chains];"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
puts $include "localparam bit ON_PCLK \[CHAINS\] = '{[join [lmap chain $chains {expr {[lindex $chain 1] eq "pclk"}}] {, }]};"
puts $include "localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 3}] {, }]};"
close $include

puts "chains: [llength $chains], lengths [lmap chain $chains {lindex $chain 2}], [dict size $all_flops] scan flops, $spare_flops spare flops left out"
