# Parasitics and timing view of the final layout at one corner

foreach name {HANDOFF_DB HANDOFF_CORNER LIB_FILES RC_RULES VIEWS_SDC HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(HANDOFF_CORNER)
set spef [file join $::env(HANDOFF_DIR) lugworm_$corner.spef]
set liberty [file join $::env(HANDOFF_DIR) lugworm_$corner.lib]

# Layout and this corner's libraries only
# With a second corner loaded, the fast view would take the slow clock-to-output, which hides hold at the top.
read_db $::env(HANDOFF_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Extraction with this corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef $spef

# Functional constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing view
write_timing_model -library_name lugworm_$corner -cell_name lugworm $liberty
