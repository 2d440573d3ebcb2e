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
SRAM_SLEW_DEF ?= $(RESULTS)/6_final.def

# Checkout of the simulating checks
# Scan shift, x propagation and latency run the scripts and benches of this checkout from its root, so with a
# copy such as the ECO's every path handed to them must be absolute.
CHECKS_SOURCE ?= .

OWN_CHECKS := check-scan-shift check-xprop check-figures check-latency check-withdrawn check-gds-pins check-sram-slew check-sram-lags check-sram-pulse slew-test

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed
own-checks:
	$(MAKE) --no-print-directory -k -j1 -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS)
	@echo "PASS own checks"

# Scan shift through every chain; a netlist given as SCAN_NETLIST is taken in place of the layout
check-scan-shift:
	SCAN_LAYOUT="$(if $(SCAN_NETLIST),,$(SCAN_LAYOUT))" SCAN_NETLIST="$(SCAN_NETLIST)" LEF_FILES="$(CHECK_LEF_FILES)" \
	    OUT_DIR=$(CHECKS_BUILD)/scan_shift SIMULATE=$(SIMULATE) SEED=1 sh $(CHECKS_SOURCE)/scripts/checks/scan_shift.sh

# Control outputs after reset, from X
check-xprop:
	XPROP_NETLIST=$(XPROP_NETLIST) OUT_DIR=$(CHECKS_BUILD)/xprop SIMULATE=$(SIMULATE) SEEDS="1 2 3" \
	    sh $(CHECKS_SOURCE)/scripts/checks/xprop.sh

# Utilization and clock tree figures, one corner a run
check-figures:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/figures.txt
	@status=0; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIB) $(SRAM_LIB)"; \
	    test $$corner = fast && libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; \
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
	OUT_DIR=$(CHECKS_BUILD)/latency sh $(CHECKS_SOURCE)/scripts/checks/latency_record.sh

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

# Slew at the SRAM inputs against the specification's limit, in both modes at both corners
# The functional session of each corner extracts the parasitics and the shift session reads them.
SRAM_SLEW_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
check-sram-slew:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/sram_slew.txt $(CHECKS_BUILD)/sram_slew_*.spef
	@status=0; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIB) $(SRAM_LIB)"; rules=$(SRAM_SLEW_RULES).max.calibre; \
	    test $$corner = fast && libs="$(FAST_LIB) $(SRAM_FAST_LIB)" && rules=$(SRAM_SLEW_RULES).min.calibre; \
	    for mode in func shift; do \
	        test $$mode = shift && rules=""; \
	        SRAM_SLEW_DEF=$(SRAM_SLEW_DEF) LEF_FILES="$(CHECK_LEF_FILES)" LIB_FILES="$$libs" \
	            SRAM_SLEW_SDC=constraints/$$mode.sdc SRAM_SLEW_SPEF=$(CHECKS_BUILD)/sram_slew_$$corner.spef RC_RULES=$$rules \
	            SRAM_SLEW_CORNER=$$corner SRAM_SLEW_MODE=$$mode SRAM_INPUT_SLEW_NS=$(SRAM_INPUT_SLEW_NS) SRAM_MACROS=10 \
	            SRAM_SLEW_TABLE=$(CHECKS_BUILD)/sram_slew.txt \
	            timeout 1200 openroad -no_splash -exit scripts/checks/sram_slew.tcl > $(CHECKS_BUILD)/sram_slew_$${corner}_$$mode.log 2>&1; \
	        run=$$?; \
	        grep -E '^(FAIL|PASS|worst pins|  )' $(CHECKS_BUILD)/sram_slew_$${corner}_$$mode.log; \
	        test $$run -eq 0 && grep -q '^PASS sram slew' $(CHECKS_BUILD)/sram_slew_$${corner}_$$mode.log || status=1; \
	    done; \
	done; \
	cat $(CHECKS_BUILD)/sram_slew.txt 2>/dev/null; \
	test $$status -eq 0 || { echo "FAIL sram slew (logs in $(CHECKS_BUILD))"; exit 1; }

# High and low phase at every SRAM clock pin against the measured minimums plus 10%, each mode and corner in a
# session of its own. The macro as drawn needs a longer low phase than the 80 MHz clock gives at ss and tt, a listed
# miss (specification, SRAM timing): its short phases are reported there and fail nowhere else.
PULSE_TABLE ?= $(SRAM_TIMING_TABLE)
PULSE_LISTED ?= func/ss_100C_1v60 func/tt_025C_1v80
check-sram-pulse:
	mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for mode in func shift; do \
	    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	        short=$${corner%%_*}; \
	        libs="$(SLOW_LIB) $(SRAM_LIB)"; \
	        test $$short = tt && libs="$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TYPICAL_LIB)"; \
	        test $$short = ff && libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; \
	        LIB_FILES="$$libs" PULSE_DB=$(LAG_DB) PULSE_SPEF=$(LAG_PARASITICS)/$$corner.spef PULSE_SDC=constraints/$$mode.sdc \
	            PULSE_TABLE=$(PULSE_TABLE) PULSE_CORNER=$$short PULSE_LABEL=$$mode/$$corner PULSE_LISTED="$(PULSE_LISTED)" \
	            timeout 900 env $(LAYOUT_SCRIPT) scripts/checks/sram_pulse.tcl > $(CHECKS_BUILD)/sram_pulse_$${mode}_$$corner.log 2>&1; \
	        run=$$?; \
	        grep -E '^(FAIL|PASS|LISTED|func|shift)' $(CHECKS_BUILD)/sram_pulse_$${mode}_$$corner.log; \
	        test $$run -eq 0 && grep -qE '^(PASS|LISTED) sram pulse' $(CHECKS_BUILD)/sram_pulse_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	test $$status -eq 0 || { echo "FAIL sram pulse (logs in $(CHECKS_BUILD))"; exit 1; }

# Lags of the SRAM capture registers on the routed layout against the SRAM clock step's, one corner a session
# The step leaves 0.35 ns of room under each read window, so a lag may grow by that much from the tree to the end.
SRAM_VALID_DERATE := $(shell sed -n 's/^export SRAM_VALID_DERATE = //p' flow/config.mk)
LAG_STEP_TABLE ?= $(BUILD)/reports/sky130hd/lugworm/base/4_sram_lags.txt
LAG_DB ?= $(RESULTS)/6_final.odb
LAG_PARASITICS ?= build/signoff/lugworm/parasitics
check-sram-lags:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/sram_lags.txt
	@status=0; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIB) $(SRAM_LIB)"; signoff_corner=ss_100C_1v60; \
	    test $$corner = fast && libs="$(FAST_LIB) $(SRAM_FAST_LIB)" && signoff_corner=ff_n40C_1v95; \
	    SRAM_VALID_DERATE=$(SRAM_VALID_DERATE) LIB_FILES="$$libs" CORNER=$$corner SIGNOFF_CORNER=$$signoff_corner \
	        LAG_DB=$(LAG_DB) LAG_SPEF=$(LAG_PARASITICS)/$$signoff_corner.spef LAG_SDC=constraints/func.sdc \
	        LAG_SOURCE=signoff LAG_TABLE=$(CHECKS_BUILD)/sram_lags.txt \
	        timeout 900 env $(LAYOUT_SCRIPT) scripts/checks/sram_lags.tcl > $(CHECKS_BUILD)/sram_lags_$$corner.log 2>&1; \
	    run=$$?; \
	    grep -E '^(FAIL|PASS)' $(CHECKS_BUILD)/sram_lags_$$corner.log; \
	    test $$run -eq 0 && grep -q '^PASS sram lags' $(CHECKS_BUILD)/sram_lags_$$corner.log || status=1; \
	done; \
	test $$status -eq 0 || { echo "FAIL sram lags (logs in $(CHECKS_BUILD))"; exit 1; }
	timeout 300 tclsh scripts/checks/sram_lag_compare.tcl $(LAG_STEP_TABLE) $(CHECKS_BUILD)/sram_lags.txt 0.35
