# Unit benches of the CORDIC, the phase tracker and the midamble estimator
# Run from this folder: make -f tracker.mk

BUILD ?= ../../build/b1/unit
ROOT := ../..
VECTORS := $(BUILD)/vectors
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2
CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v
SOURCES := $(CELL_MODELS) $(ROOT)/rtl/lugworm_pkg.sv $(ROOT)/rtl/lugworm_clock_gate.sv $(ROOT)/rtl/lugworm_cordic.sv \
	$(ROOT)/rtl/lugworm_phase_tracker.sv $(ROOT)/rtl/lugworm_midamble_estimator.sv

TRACKER_RUNS := back_to_back gaps pauses stalls reset
back_to_back_ARGS := +gap=0 +stall=0
gaps_ARGS := +gap=35 +stall=0
pauses_ARGS := +gap=5 +stall=0 +pause=150
stalls_ARGS := +gap=0 +stall=1
reset_ARGS := +gap=10 +stall=1 +reset_at=2300

.PHONY: all cordic tracker $(TRACKER_RUNS)
all: cordic tracker

$(VECTORS)/cordic.hex: cordic_vectors.py tracker_vectors.py
	python3 cordic_vectors.py $(VECTORS)

$(VECTORS)/stimulus.hex: tracker_vectors.py
	python3 tracker_vectors.py $(VECTORS)

RTL := $(ROOT)/rtl/lugworm_pkg.sv $(ROOT)/rtl/lugworm_cordic.sv $(ROOT)/rtl/lugworm_phase_tracker.sv \
	$(ROOT)/rtl/lugworm_midamble_estimator.sv

$(BUILD)/cordic/Vcordic_tb: cordic_tb.sv $(RTL)
	$(VERILATOR) --top-module cordic_tb -Mdir $(BUILD)/cordic $(SOURCES) cordic_tb.sv > $(BUILD)/cordic.build.log 2>&1 \
		|| (tail -20 $(BUILD)/cordic.build.log; false)

$(BUILD)/tracker/Vtracker_tb: tracker_tb.sv $(RTL)
	$(VERILATOR) --top-module tracker_tb -Mdir $(BUILD)/tracker $(SOURCES) tracker_tb.sv > $(BUILD)/tracker.build.log 2>&1 \
		|| (tail -20 $(BUILD)/tracker.build.log; false)

# A run passes only if its last line is BENCH PASS
cordic: $(BUILD)/cordic/Vcordic_tb $(VECTORS)/cordic.hex
	timeout 60 $< +vectors=$(VECTORS) > $(BUILD)/cordic.log 2>&1; grep -v '^- ' $(BUILD)/cordic.log | tail -1 | grep -qx 'BENCH PASS' \
		|| (tail -20 $(BUILD)/cordic.log; false)
	@echo "cordic: BENCH PASS"

tracker: $(TRACKER_RUNS)

$(TRACKER_RUNS): %: $(BUILD)/tracker/Vtracker_tb $(VECTORS)/stimulus.hex
	timeout 60 $< +vectors=$(VECTORS) $($*_ARGS) > $(BUILD)/tracker_$*.log 2>&1; \
		grep -v '^- ' $(BUILD)/tracker_$*.log | tail -1 | grep -qx 'BENCH PASS' || (tail -20 $(BUILD)/tracker_$*.log; false)
	@grep FIGURE $(BUILD)/tracker_$*.log
	@echo "tracker $*: BENCH PASS"
