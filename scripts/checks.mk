# The project's own checks, beside the sign-off command

include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_LEF_FILES = $(TECH_LEF) $(CELL_LEF) $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef
FAST_LIB := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Inputs, each of which can be set on the command line: the placed layout and the synthesized netlist until
# the layout is final
SCAN_LAYOUT ?= $(PLACED_DEF)
SCAN_NETLIST ?=
XPROP_NETLIST ?= $(BUILD)/synth/synth.v
FIGURES_DEF ?= $(PLACED_DEF)
FIGURES_SDC ?= constraints/func.sdc
FIGURES_SPEF ?=
WITHDRAWN_NETLIST ?= $(BUILD)/synth/synth.v
WITHDRAWN_DEF ?= $(PLACED_DEF)
GDS_PINS_GDS ?= $(RESULTS)/6_final.gds
GDS_PINS_DEF ?= $(RESULTS)/6_final.def

OWN_CHECKS := check-scan-shift check-xprop check-figures check-latency check-withdrawn check-gds-pins

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# Scan shift through every chain; a netlist given as SCAN_NETLIST is taken in place of the layout
check-scan-shift:
	SCAN_LAYOUT="$(if $(SCAN_NETLIST),,$(SCAN_LAYOUT))" SCAN_NETLIST="$(SCAN_NETLIST)" LEF_FILES="$(CHECK_LEF_FILES)" \
	    OUT_DIR=$(CHECKS_BUILD)/scan_shift SIMULATE=$(SIMULATE) SEED=1 sh scripts/checks/scan_shift.sh

# Control outputs after reset, from X
check-xprop:
	XPROP_NETLIST=$(XPROP_NETLIST) OUT_DIR=$(CHECKS_BUILD)/xprop SIMULATE=$(SIMULATE) SEEDS="1 2 3" \
	    sh scripts/checks/xprop.sh

# Utilization and clock tree figures, one corner a run
check-figures:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/figures.txt
	@status=0; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIB) $(SRAM_LIB)"; \
	    test $$corner = fast && libs="$(FAST_LIB) $(SRAM_LIB)"; \
	    FIGURES_DEF=$(FIGURES_DEF) FIGURES_CORNER=$$corner LIB_FILES="$$libs" LEF_FILES="$(CHECK_LEF_FILES)" \
	        FIGURES_SDC=$(FIGURES_SDC) FIGURES_SPEF="$(FIGURES_SPEF)" FIGURES_TABLE=$(CHECKS_BUILD)/figures.txt \
	        timeout 600 openroad -no_splash -exit scripts/checks/figures.tcl > $(CHECKS_BUILD)/figures_$$corner.log 2>&1; \
	    run=$$?; \
	    grep -E '^(FAIL|PASS|clock figures)' $(CHECKS_BUILD)/figures_$$corner.log; \
	    test $$run -eq 0 && grep -q '^PASS figures' $(CHECKS_BUILD)/figures_$$corner.log || status=1; \
	done; \
	cat $(CHECKS_BUILD)/figures.txt 2>/dev/null; \
	test $$status -eq 0 || { echo "FAIL figures (logs in $(CHECKS_BUILD))"; exit 1; }

# Latency at each midamble spacing, from the testbench's latency runs
check-latency:
	OUT_DIR=$(CHECKS_BUILD)/latency sh scripts/checks/latency_record.sh

# 512x32 instances in the netlist and the layout
check-withdrawn:
	mkdir -p $(CHECKS_BUILD)
	timeout 300 tclsh scripts/withdrawn_macro.tcl $(CHECKS_BUILD)/withdrawn_macro.txt $(WITHDRAWN_NETLIST) $(WITHDRAWN_DEF)

# Drawing metal under every pin shape of the GDS, for the top's wires
PYTHON_EXE ?= python3
check-gds-pins:
	mkdir -p $(CHECKS_BUILD)
	timeout 300 $(PYTHON_EXE) scripts/checks/gds_pins.py $(GDS_PINS_GDS) $(GDS_PINS_DEF) --signals 197 --supplies 2 \
	    > $(CHECKS_BUILD)/gds_pins.txt 2>&1; status=$$?; \
	    cat $(CHECKS_BUILD)/gds_pins.txt; exit $$status
