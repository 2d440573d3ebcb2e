# Constraints of one mode as the final layout resolves them, at the slow corner

foreach name {HANDOFF_DEF LEF_FILES LIB_FILES HANDOFF_SPEF MODE_SDC HANDOFF_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The port delays take a register clock pin near the mean arrival as their reference once the tree is built, so
# the written file needs neither the helper nor a timer that can find that pin.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
