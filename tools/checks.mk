# Simulator of the project's own netlist checks (scripts/checks.mk), which names no tool itself
# tools/simulate.sh runs Poppy, four-state, and exits 1 on $error or a failed assertion.

SIMULATE := $(CURDIR)/tools/simulate.sh
