# Slew limits of the cells' nets on the routed layout

SLEW_TEST_DEF ?= $(RESULTS)/6_final.def
SLEW_TEST_BUILD ?= $(BUILD)/slew_test
SLEW_TEST_LIMIT_NS ?= 0.75
SLEW_TEST_LEF_FILES = $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEW).lef
SLEW_TEST_CORNERS := ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast

.PHONY: slew-test slew-test-planted

# Every mode at every corner; the planted run goes first and must fail
slew-test: slew-test-planted
	@test -f $(SLEW_TEST_DEF) || { echo "FAIL slew test: no routed layout at $(SLEW_TEST_DEF)"; exit 1; }
	mkdir -p $(SLEW_TEST_BUILD)
	rm -f $(SLEW_TEST_BUILD)/limits.txt
	@status=0; \
	for entry in $(SLEW_TEST_CORNERS); do \
	    corner=$${entry%%:*}; role=$${entry##*:}; \
	    for mode in func shift; do \
	        log=$(SLEW_TEST_BUILD)/$${mode}_$$corner.log; \
	        SLEW_DEF=$(SLEW_TEST_DEF) LEF_FILES="$(SLEW_TEST_LEF_FILES)" \
	            LIB_FILES="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_VIEW)_$$corner.lib" \
	            SLEW_SDC=constraints/$$mode.sdc SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_ROLE=$$role \
	            SLEW_LIMIT_NS=$(SLEW_TEST_LIMIT_NS) SLEW_TABLE=$(SLEW_TEST_BUILD)/limits.txt \
	            timeout 1200 openroad -no_splash -exit tests/slew/slew_limits.tcl > $$log 2>&1; \
	        run=$$?; \
	        grep -E '^(FAIL|PASS|  )' $$log; \
	        test $$run -eq 0 && grep -q '^PASS slew limits' $$log || status=1; \
	    done; \
	done; \
	cat $(SLEW_TEST_BUILD)/limits.txt 2>/dev/null; \
	test $$status -eq 0 || { echo "FAIL slew test (logs in $(SLEW_TEST_BUILD))"; exit 1; }; \
	echo "PASS slew test"

# The functional constraints with the design's limit raised to the cells' own 1.5 ns, which leaves the nets that no
# clock reaches (the scan enable and test mode trees, tie cells, resets) held to 1.5 ns
slew-test-planted:
	@test -f $(SLEW_TEST_DEF) || { echo "FAIL slew test: no routed layout at $(SLEW_TEST_DEF)"; exit 1; }
	mkdir -p $(SLEW_TEST_BUILD)
	sed 's/^set_max_transition 0.75 \[current_design\]$$/set_max_transition 1.5 [current_design]/' constraints/func.sdc \
	    > $(SLEW_TEST_BUILD)/planted.sdc
	@if cmp -s constraints/func.sdc $(SLEW_TEST_BUILD)/planted.sdc; then \
	    echo "FAIL slew test: the design limit of constraints/func.sdc was not found to plant"; exit 1; fi
	@SLEW_DEF=$(SLEW_TEST_DEF) LEF_FILES="$(SLEW_TEST_LEF_FILES)" \
	    LIB_FILES="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEW)_ss_100C_1v60.lib" \
	    SLEW_SDC=$(SLEW_TEST_BUILD)/planted.sdc SLEW_MODE=func SLEW_CORNER=ss_100C_1v60 SLEW_ROLE=slow \
	    SLEW_LIMIT_NS=$(SLEW_TEST_LIMIT_NS) SLEW_TABLE=$(SLEW_TEST_BUILD)/planted.txt \
	    timeout 1200 openroad -no_splash -exit tests/slew/slew_limits.tcl > $(SLEW_TEST_BUILD)/planted.log 2>&1; \
	    run=$$?; \
	    grep -E '^(FAIL|PASS)' $(SLEW_TEST_BUILD)/planted.log; \
	    if test $$run -ne 0 && grep -q '^FAIL slew limits: [1-9][0-9]* pins held looser' $(SLEW_TEST_BUILD)/planted.log; then \
	        echo "PASS slew test: the planted design limit of 1.5 ns is caught"; \
	    else \
	        echo "FAIL slew test: the planted design limit of 1.5 ns was not caught"; exit 1; \
	    fi
