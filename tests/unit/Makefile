# Unit benches of the wrappers, the register file, the combiner and the refiner

BUILD ?= ../../build/unit
ROOT := ../..
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACROS := $(or $(SRAM_VIEWS),$(abspath $(ROOT)/build/lugworm/sram))
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2
CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

BENCHES := sync clock_gate sram apb_regs combiner

clock_gate_SOURCES := $(CELL_MODELS) $(ROOT)/rtl/lugworm_clock_gate.sv
sram_SOURCES := $(CELL_MODELS) $(MACROS)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(ROOT)/rtl/lugworm_clock_gate.sv $(ROOT)/rtl/lugworm_sram.sv
apb_regs_SOURCES := $(CELL_MODELS) $(ROOT)/rtl/lugworm_clock_gate.sv $(ROOT)/rtl/lugworm_sync.sv $(ROOT)/rtl/lugworm_reset_sync.sv $(ROOT)/rtl/lugworm_apb_regs.sv
combiner_SOURCES := $(CELL_MODELS) $(ROOT)/rtl/lugworm_pkg.sv $(ROOT)/rtl/lugworm_clock_gate.sv $(ROOT)/rtl/lugworm_refiner.sv $(ROOT)/rtl/lugworm_combiner.sv
combiner_ARGS = +vectors=$(BUILD)/combiner_vectors
sync_SOURCES := $(ROOT)/rtl/lugworm_sync.sv $(ROOT)/rtl/lugworm_reset_sync.sv

.PHONY: all $(BENCHES)
all: $(BENCHES)

# A bench passes only if its last line of output is BENCH PASS
combiner: $(BUILD)/combiner_vectors/tones.hex

$(BUILD)/combiner_vectors/tones.hex: combiner_vectors.py $(ROOT)/model/arithmetic.py
	mkdir -p $(BUILD)/combiner_vectors
	python3 combiner_vectors.py $@

$(BENCHES): %:
	$(VERILATOR) --top-module $*_tb -Mdir $(BUILD)/$* $($*_SOURCES) $*_tb.sv > $(BUILD)/$*.build.log 2>&1 || (tail -20 $(BUILD)/$*.build.log; false)
	timeout 20 $(BUILD)/$*/V$*_tb $($*_ARGS) > $(BUILD)/$*.log 2>&1 ; grep -v '^- \|Reading\|Writing' $(BUILD)/$*.log | tail -1 | grep -qx 'BENCH PASS' || (grep -v 'Reading\|Writing' $(BUILD)/$*.log | tail -20; false)
	@echo "$*: BENCH PASS"
