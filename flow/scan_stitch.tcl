# Scan chains, stitched by location after global placement
# Chains run from scan_in[i] to scan_out[i], numbered by clock as SCAN_CLOCK_CHAINS gives (clk 7 pclk 1: chains
# 0 to 6 on clk, chain 7 on pclk). Each holds the flops of one clock, so no lockup latch is needed. A chain snakes through a vertical stripe of its
# clock's flops, row band by row band, and never ends on a flop whose output feeds only another flop's data pin
# (a synchronizer's first stage), since scan_out would then read the stage that must feed nothing else.

namespace eval scan_stitch {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable band 20.0
}

proc scan_stitch::driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return $term }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

proc scan_stitch::is_port {object} {
    expr {[string match *dbBTerm* $object]}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_stitch::clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[is_port $source]} { return [$source getName] }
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

proc scan_stitch::new_net {name} {
    variable block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc scan_stitch::output_net {flop name} {
    set pin [$flop findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [new_net $name]
    }
    return [$pin getNet]
}

proc scan_stitch::buffer {name input output near} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# Input pins that a net reaches through buffers and inverters, scan data inputs left out
proc scan_stitch::data_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_} \
                [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[data_loads [$output getNet]]
                }
            }
        } elseif {[[$pin getMTerm] getName] ne "SCD"} {
            lappend found $pin
        }
    }
    return $found
}

# A flop whose output reaches exactly one data pin of another flop, as a synchronizer's first stage does
# Placement puts buffers behind some flops before the chains are stitched, so the loads are followed through them.
# A port beside that one pin does not count, as in the chain check on the placed design.
proc scan_stitch::feeds_one_flop {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [data_loads $net]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__*df* [[[$load getInst] getMaster] getName]]}
}

# Flops by clock
set scan_stitch::flops {}
foreach inst [$scan_stitch::block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N] }
    set root [scan_stitch::clock_root [$clock_pin getNet]]
    if {$root eq ""} {
        utl::error FLW 921 "no clock port found behind [$inst getName]"
    }
    dict lappend scan_stitch::flops $root $inst
}

# Registers that SRAM read data reach
# The SRAM clock step clocks them later by delay cells, so a chain that started on one would take scan_in on the
# latest clock pin of the block and break the shift port skew.
set scan_stitch::delayed {}
set macros {}
foreach inst [$scan_stitch::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros]} {
    foreach endpoint [get_fanout -from [get_pins -of_objects [get_cells $macros] -filter "name =~ dout*"] -endpoints_only -flat] {
        dict set scan_stitch::delayed [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getName] 1
    }
}

# Chains for each clock
set clocks {}
set shares {}
foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
    if {![dict exists $scan_stitch::flops $clock]} {
        utl::error FLW 922 "no scan flops on clock $clock"
    }
    lappend clocks $clock
    lappend shares $count
}
if {[lsort [dict keys $scan_stitch::flops]] ne [lsort $clocks]} {
    utl::error FLW 925 "scan flops on clocks {[dict keys $scan_stitch::flops]}, chains for {$clocks}"
}

# Order: stripes by x, then row bands in alternating direction
set chains {}
set units [$scan_stitch::block getDbUnitsPerMicron]
foreach clock $clocks count $shares {
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [dict get $scan_stitch::flops $clock]]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set keyed {}
        foreach flop [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]] {
            lassign [$flop getLocation] x y
            set row [expr {int($y / ($scan_stitch::band * $units))}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $flop]
        }
        set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]

        # End on a flop that feeds more than one flop's data pin
        set last [expr {[llength $order] - 1}]
        for {set j $last} {$j >= 0 && [scan_stitch::feeds_one_flop [lindex $order $j]]} {incr j -1} {}
        if {$j < 0} {
            utl::error FLW 923 "every flop of a $clock chain feeds a single data pin"
        }
        set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]

        # Start on a flop that the SRAM clock step does not delay
        set last [expr {[llength $order] - 1}]
        for {set j 0} {$j < $last && [dict exists $scan_stitch::delayed [[lindex $order $j] getName]]} {incr j} {}
        if {$j == $last} {
            utl::error FLW 926 "every flop of a $clock chain takes SRAM read data"
        }
        set order [concat [list [lindex $order $j]] [lreplace $order $j $j]]
        lappend chains [list $clock $order]
    }
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set block $scan_stitch::block

    # scan_in[i] to the first flop, through a port buffer
    set port [$block findBTerm "scan_in\[$index\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [scan_stitch::new_net "scan_in\[$index\]"]
    }
    set first_net [scan_stitch::new_net scan_chain_${index}_in]
    scan_stitch::buffer scan_in_buffer_$index [$port getNet] $first_net [lindex $order 0]
    [[lindex $order 0] findITerm SCD] connect $first_net

    # flop to flop
    for {set j 1} {$j < [llength $order]} {incr j} {
        set previous [lindex $order [expr {$j - 1}]]
        set net [scan_stitch::output_net $previous scan_chain_${index}_$j]
        [[lindex $order $j] findITerm SCD] connect $net
    }

    # Last flop to scan_out[i], in place of the tie cell that drove it
    set last [lindex $order end]
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set source [scan_stitch::driver $port_net]
    set feed $port_net
    set port_buffer ""
    if {$source ne "" && ![scan_stitch::is_port $source] && [[$source getInst] findITerm A] ne "NULL"} {
        set port_buffer [$source getInst]
        set feed [[$port_buffer findITerm A] getNet]
        set source [scan_stitch::driver $feed]
    }
    if {$source ne "" && ![scan_stitch::is_port $source]} {
        set tie [$source getInst]
        $source disconnect
        set driving 0
        foreach pin [$tie getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr driving }
        }
        if {!$driving} {
            odb::dbInst_destroy $tie
        }
    }
    set last_net [scan_stitch::output_net $last scan_chain_${index}_out]
    if {$port_buffer eq ""} {
        scan_stitch::buffer scan_out_buffer_$index $last_net $port_net $last
    } else {
        [$port_buffer findITerm A] connect $last_net
        if {$feed ne $last_net && [llength [$feed getITerms]] == 0} {
            odb::dbNet_destroy $feed
        }
    }

    puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [$last getName]"
    incr index
}
close $report
global_connect
utl::info FLW 927 "flops that take SRAM read data, kept off the chains' first place: [dict size $scan_stitch::delayed]"
utl::info FLW 924 "scan chains: [llength $chains], lengths [lmap chain $chains { llength [lindex $chain 1] }]"
