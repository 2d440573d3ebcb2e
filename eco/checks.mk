# Own checks of the ECO's layout

# Inputs
# The checks that simulate run the patched copy's scripts and testbench from the copy, so every path is absolute.
ECO_CHECKS_BUILD := $(abspath $(BUILD))
ECO_CHECKS_LAYOUT ?= $(ECO_CHECKS_BUILD)/results/sky130hd/lugworm/eco
ECO_CHECKS_SOURCE ?= $(ECO_CHECKS_BUILD)/eco/src
ECO_CHECKS_SYNTH ?= $(ECO_CHECKS_BUILD)/eco/synth/synth.v
ECO_CHECKS_OUT ?= $(ECO_CHECKS_BUILD)/eco/checks
ECO_CHECKS_INPUTS = $(addprefix $(ECO_CHECKS_LAYOUT)/6_final.,odb def v gds spef) $(ECO_CHECKS_SYNTH) \
    $(ECO_CHECKS_SOURCE)/rtl/files.f $(ECO_CHECKS_SOURCE)/tb/run.sh

# Release 1.0's own checks and acceptance record on the eco variant's final layout
# The latency comes from the patched RTL and testbench. Both run after a failed one (-k), and a line that calls make
# does nothing else, so that make -n prints them and runs none.
.PHONY: eco-checks eco-own-checks eco-acceptance
eco-checks:
	@missing=""; \
	for path in $(ECO_CHECKS_INPUTS); do test -r $$path || missing="$$missing $$path"; done; \
	test -z "$$missing" || { echo "FAIL eco checks: cannot read$$missing"; exit 1; }
	mkdir -p $(ECO_CHECKS_OUT)
	$(MAKE) --no-print-directory -k -j1 eco-own-checks eco-acceptance
	@echo "PASS eco checks"

eco-own-checks:
	$(MAKE) --no-print-directory BUILD=$(ECO_CHECKS_BUILD) CHECKS_BUILD=$(ECO_CHECKS_OUT) \
	    CHECKS_SOURCE=$(ECO_CHECKS_SOURCE) SCAN_LAYOUT=$(ECO_CHECKS_LAYOUT)/6_final.def \
	    XPROP_NETLIST=$(ECO_CHECKS_LAYOUT)/6_final.v FIGURES_DEF=$(ECO_CHECKS_LAYOUT)/6_final.def \
	    FIGURES_SPEF=$(ECO_CHECKS_LAYOUT)/6_final.spef WITHDRAWN_NETLIST=$(ECO_CHECKS_LAYOUT)/6_final.v \
	    WITHDRAWN_DEF=$(ECO_CHECKS_LAYOUT)/6_final.def GDS_PINS_GDS=$(ECO_CHECKS_LAYOUT)/6_final.gds \
	    GDS_PINS_DEF=$(ECO_CHECKS_LAYOUT)/6_final.def SRAM_SLEW_DEF=$(ECO_CHECKS_LAYOUT)/6_final.def \
	    own-checks

eco-acceptance:
	$(MAKE) --no-print-directory acceptance ACCEPTANCE_BUILD=$(ECO_CHECKS_BUILD) \
	    ACCEPTANCE_RESULTS=$(ECO_CHECKS_LAYOUT) ACCEPTANCE_NETLIST=$(ECO_CHECKS_SYNTH) \
	    ACCEPTANCE_SOURCE=$(ECO_CHECKS_SOURCE) ACCEPTANCE_WORK=$(ECO_CHECKS_OUT)/acceptance \
	    ACCEPTANCE_RECORD=$(ECO_CHECKS_OUT)/acceptance.rst

