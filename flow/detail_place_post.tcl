write_def $::env(RESULTS_DIR)/3_5_place_dp.def
