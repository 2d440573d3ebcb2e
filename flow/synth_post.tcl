# Free scan_en and test_mode for the flow
# Repair then sees the shift paths (hold on every scan input) beside the functional ones, and the reset bypass.
# The sign-off modes hold both ports again from the committed constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
