# A netlist for the equivalence check, without scan_out and without cells that have no function
# NETLIST_IN is a flow database (.odb) or a synthesized netlist (.v, read with the LEF and Liberty files given).
if {[file extension $::env(NETLIST_IN)] eq ".odb"} {
    read_db $::env(NETLIST_IN)
} else {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    read_verilog $::env(NETLIST_IN)
    link_design lugworm
}
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(NETLIST_OUT)
