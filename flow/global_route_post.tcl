# Antennas
# The SRAM view's input pins carry a gate area, so nets into the macros are repaired like any other.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
