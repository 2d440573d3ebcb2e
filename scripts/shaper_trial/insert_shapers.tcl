# Trial of a rise-delaying shaper in front of every SRAM port's clock gate on a routed layout
# Environment: TRIAL_DEF, TRIAL_LEFS, TRIAL_CHAIN (delay cells, first to last), TRIAL_GATE, TRIAL_OUT (folder)

foreach name {TRIAL_DEF TRIAL_LEFS TRIAL_CHAIN TRIAL_GATE TRIAL_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach lef $::env(TRIAL_LEFS) { read_lef $lef }
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met1-met4
foreach {layer value} {met1 0.2 met2 0.1 met3 0.0 met4 0.0} { set_global_routing_layer_adjustment $layer $value }

# Room beside the gates
# Fill and decap cover every free site; the trial times the clocks and needs neither.
set removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {sky130_fd_sc_hd__decap_*} $master] || [string match {sky130_fd_sc_hd__fill_*} $master]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "fill and decap removed: $removed"
global_route -start_incremental

# Shapers
# The output is the clock AND the clock delayed: it rises when the chain's end rises and falls with the clock.
set gate_master [$db findMaster sky130_fd_sc_hd__$::env(TRIAL_GATE)]
if {$gate_master eq "NULL"} { error "no cell $::env(TRIAL_GATE)" }
set added {}
set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach port {0 1} {
        set pin [$inst findITerm clk$port]
        set gate ""
        foreach other [[$pin getNet] getITerms] {
            if {[$other isOutputSignal]} { set gate [$other getInst] }
        }
        if {$gate eq ""} { error "no driver of [$inst getName]/clk$port" }
        set prefix [string map {.u_macro ""} [$inst getName]].u_clock${port}_shaper
        set clock_input [$gate findITerm CLK]
        set branch [$clock_input getNet]
        lassign [$gate getLocation] x y
        set previous $branch
        set cells {}
        set stage 0
        foreach cell_name $::env(TRIAL_CHAIN) {
            set master [$db findMaster sky130_fd_sc_hd__$cell_name]
            if {$master eq "NULL"} { error "no cell $cell_name" }
            set cell [odb::dbInst_create $block $master $prefix.u_delay_$stage]
            set net [odb::dbNet_create $block $prefix.delayed_$stage]
            [$cell findITerm A] connect $previous
            [$cell findITerm X] connect $net
            set previous $net
            lappend cells $cell
            incr stage
        }
        set shape [odb::dbInst_create $block $gate_master $prefix.u_shape]
        set shaped [odb::dbNet_create $block $prefix.shaped]
        [$shape findITerm A] connect $branch
        [$shape findITerm B] connect $previous
        $clock_input disconnect
        $clock_input connect $shaped
        [$shape findITerm X] connect $shaped
        lappend cells $shape
        set at [expr {$x - 2 * $units}]
        foreach cell [lreverse $cells] {
            set at [expr {$at - [[$cell getMaster] getWidth]}]
            $cell setLocation $at $y
            $cell setPlacementStatus PLACED
        }
        lappend added {*}$cells
        lappend touched $branch
        puts "shaper $prefix on [$branch getName] ahead of [$gate getName]"
    }
}
if {[llength $touched] != 20} { error "[llength $touched] shapers, 20 expected" }

# Legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Incremental route of the changed nets
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(TRIAL_OUT)/shaped.def
write_db $::env(TRIAL_OUT)/shaped.odb
