# Timing view of the final layout in one mode at one corner

foreach name {HANDOFF_DB LIB_FILES HANDOFF_SPEF VIEWS_SDC HANDOFF_LIBRARY HANDOFF_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

# Layout and this corner's libraries only
# With a second corner loaded, the fast view would take the slow clock-to-output, which hides hold at the top.
read_db $::env(HANDOFF_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# Constraints of the mode after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing view
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name lugworm $::env(HANDOFF_LIB)
