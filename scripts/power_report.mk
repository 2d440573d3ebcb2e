# Power table of a final layout

# POWER_SIGNOFF is sign-off's output folder of the layout, whose power figures and parasitics are read.
# POWER_REPORT_LAYOUT and POWER_REPORT_SRAM give the same layout's results folder and SRAM views. Our own runs
# simulate the final netlist on three workloads and time it at the typical corner with their activity.
POWER_SIGNOFF ?= build/signoff/lugworm
POWER_REPORT_LAYOUT ?= build/full/results/sky130hd/lugworm/base
POWER_REPORT_SRAM ?= build/full/sram
POWER_REPORT_BUILD ?= build/power_report
POWER_REPORT_TABLE ?= runs/power_table.rst
POWER_REPORT_SIGNOFF_NAME ?= Run H (sign-off)
POWER_REPORT_PACES := period idle back_to_back
POWER_REPORT_NAME.period := Run P1 (bench workload)
POWER_REPORT_NAME.idle := Run P2 (idle)
POWER_REPORT_NAME.back_to_back := Run P3 (back to back)
POWER_REPORT_SAIFS := $(foreach pace,$(POWER_REPORT_PACES),$(POWER_REPORT_BUILD)/activity/$(pace).saif)
POWER_REPORT_RUNS := $(foreach pace,$(POWER_REPORT_PACES),$(POWER_REPORT_BUILD)/$(pace)/instances.tsv)
POWER_REPORT_SRAM_VIEW := sky130_sram_1kbyte_1rw1r_32x256_8
KIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(POWER_REPORT_SRAM_VIEW)_TT_1p8V_25C.lib

.PHONY: power-report power-activity
power-report: $(POWER_REPORT_RUNS)
	python3 scripts/power_report.py --netlist $(POWER_REPORT_LAYOUT)/6_final.v \
	    --cell-lib $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib --kit-sram-lib $(KIT_SRAM_LIB) \
	    --limits signoff/lugworm.limits.toml --signoff $(POWER_SIGNOFF) --signoff-name "$(POWER_REPORT_SIGNOFF_NAME)" \
	    $(foreach pace,$(POWER_REPORT_PACES),--own "$(POWER_REPORT_NAME.$(pace))=$(POWER_REPORT_BUILD)/$(pace)") \
	    --out $(POWER_REPORT_TABLE)

# Activity of the final netlist in the four-state simulator, one run for each workload
# A run keeps two cores busy although it asks the simulator for one thread, so NUM_CORES allows half as many runs.
POWER_REPORT_JOBS := $(shell echo $$(( $(NUM_CORES) / 2 > 1 ? $(NUM_CORES) / 2 : 1 )))
power-activity: $(POWER_REPORT_SAIFS)
$(POWER_REPORT_SAIFS) &: $(POWER_REPORT_LAYOUT)/6_final.v scripts/power/activity.sh scripts/power/lugworm_power_tb.sv \
    scripts/power/saif_pins.py $(SIMULATE_ACTIVITY)
	NETLIST=$(POWER_REPORT_LAYOUT)/6_final.v SRAM_VIEWS=$(POWER_REPORT_SRAM) OUT=$(POWER_REPORT_BUILD)/activity \
	    PACES="$(POWER_REPORT_PACES)" JOBS=$(POWER_REPORT_JOBS) SIMULATE_ACTIVITY=$(SIMULATE_ACTIVITY) sh scripts/power/activity.sh

# Typical corner with each workload's activity
$(POWER_REPORT_BUILD)/%/instances.tsv: $(POWER_REPORT_BUILD)/activity/%.saif scripts/power/instance_power.tcl
	mkdir -p $(@D)
	CELL_LIB=$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    SRAM_LIB=$(POWER_REPORT_SRAM)/$(POWER_REPORT_SRAM_VIEW)_tt_025C_1v80.lib \
	    NETLIST=$(POWER_REPORT_LAYOUT)/6_final.v SPEF=$(POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	    SDC=constraints/func.sdc SAIF=$< SAIF_SCOPE=lugworm_power_tb/dut OUT_DIR=$(@D) \
	    sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/power/instance_power.tcl > $(@D)/power.log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|Total|Annotated|Unannotated)' $(@D)/power.log; \
	    test $$status -eq 0 && grep -q '^PASS' $(@D)/power.log || (rm -f $@; exit 1)
