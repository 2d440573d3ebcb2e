# Global route afresh
# The repairs of this step leave their nets to incremental routing, which gives up on the overflow that they bring
# into the channels beside E after a few passes. A full route with every cell in place clears it.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose

# Antennas
# The SRAM view's input pins carry a gate area, so nets into the macros are repaired like any other.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
