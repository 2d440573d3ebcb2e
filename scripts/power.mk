# Supply checks for integration

# Static drop with the block fed at the ends of its met5 straps
# POWER_LAYOUT is the folder of a final layout (6_final.def and 6_final.spef). POWER_TABLE is the instance power of
# sign-off's power check on the same layout; set it empty to take the timer's default activity instead.
POWER_LAYOUT ?= build/full/results/sky130hd/lugworm/base
POWER_SRAM_VIEWS ?= $(POWER_LAYOUT)/../../../../sram
POWER_TABLE ?= build/signoff/lugworm/power/instances.tsv
POWER_OUT ?= build/power/ir_strap_ends
POWER_RAILS ?= VDD VSS
POWER_LIMIT_PCT ?= 3
TYPICAL_LIB := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

.PHONY: ir-strap-ends
ir-strap-ends:
	mkdir -p $(POWER_OUT)
	LAYOUT_DIR=$(POWER_LAYOUT) POWER_TABLE=$(POWER_TABLE) OUT_DIR=$(POWER_OUT) RAILS="$(POWER_RAILS)" \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(POWER_SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
	    LIB_FILES="$(TYPICAL_LIB) $(POWER_SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib" \
	    KIT_TECH_LEF=$(KIT_TECH_LEF) POWER_SDC=constraints/func.sdc SUPPLY_VOLTS=1.8 MACRO_MW=5 \
	    LIMIT_PCT=$(POWER_LIMIT_PCT) \
	    timeout 1800 openroad -no_splash -exit scripts/ir_strap_ends.tcl > $(POWER_OUT)/ir_strap_ends.log 2>&1; \
	    status=$$?; \
	    grep -E '^(power|rail|FAIL|PASS)' $(POWER_OUT)/ir_strap_ends.log; \
	    test $$status -eq 0 && grep -q '^PASS static drop' $(POWER_OUT)/ir_strap_ends.log
