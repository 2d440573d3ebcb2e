# Parasitics of the trial layout with the kit's rules for one corner, as the routing ECO extracts them
# Environment: TRIAL_LEFS, TRIAL_OUT, TRIAL_RULES (rules file), TRIAL_SPEF

foreach name {TRIAL_LEFS TRIAL_OUT TRIAL_RULES TRIAL_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach lef $::env(TRIAL_LEFS) { read_lef $lef }
read_def $::env(TRIAL_OUT)/shaped.def
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRIAL_RULES)
write_spef $::env(TRIAL_SPEF)
