# Simulator of the project's own netlist checks (scripts/checks.mk), which names no tool itself
# tools/simulate.sh runs Poppy, four-state, and exits 1 on $error or a failed assertion.

SIMULATE := $(CURDIR)/tools/simulate.sh

# tools/simulate_activity.sh runs Poppy the same way and writes a SAIF of one scope, for the power runs
# (scripts/power_report.mk).
SIMULATE_ACTIVITY := $(CURDIR)/tools/simulate_activity.sh
