source $::env(PROJECT)/flow/scan_stitch.tcl
source $::env(PROJECT)/flow/scan_enable_tree.tcl
source $::env(PROJECT)/flow/spare_cells.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
