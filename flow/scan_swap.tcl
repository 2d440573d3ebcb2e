# Scan flops
# Every flop becomes its scan twin (dfrtp to sdfrtp, dfxtp to sdfxtp and so on), with its scan enable on scan_en.
# The scan inputs stay open until the chains are stitched after global placement. The database swaps masters only
# between cells of the same pins, so each flop is made anew under its own name and takes over the old connections.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $master -> plain]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$plain]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "flop [$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend connections [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 913 "scan flops: $swapped swapped"

# Test enables of the clock gates
# Synthesis ties the test enable of every clock gate that it infers to a low tie cell. Each moves to scan_en, so
# that every gate opens in shift and its registers shift with the rest of their chain.
set moved 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [$driver getMTerm] ne [[$db findMaster sky130_fd_sc_hd__conb_1] findMTerm LO]} {
        utl::error FLW 914 "clock gate [$inst getName] has its test enable on neither scan_en nor a low tie cell"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
}
utl::info FLW 915 "clock gates: $moved test enables moved to scan_en"
