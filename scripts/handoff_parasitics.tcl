# Parasitics of the final layout at one corner, in OpenROAD

foreach name {HANDOFF_DEF LEF_FILES RC_RULES HANDOFF_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Via resistance
# The technology LEF gives the cuts no resistance. These are the kit's contact resistances in ohms per cut, as its
# Magic technology file states them.
set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction with this corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(HANDOFF_SPEF)
