# Duty of the load enables and valid bits, and the leaf shares of run U1 split by what a new gate would remove.
# Run with the project's Makefile first, so that its tools and views are defined:
#   make -f Makefile -f scripts/power/duty/duty.mk BUILD=build/duty NUM_CORES=3 duty-report

DUTY_BUILD ?= $(BUILD)/enable_duty
DUTY_BASELINE ?= build/power_report
DUTY_BASELINE_LAYOUT ?= build/full/results/sky130hd/lugworm/base
DUTY_NETLIST := $(DUTY_BUILD)/synth/gated.v
DUTY_PACES := period idle back_to_back
DUTY_SAIFS := $(foreach pace,$(DUTY_PACES),$(DUTY_BUILD)/activity/$(pace).saif)
DUTY_BASELINE_SAIFS := $(foreach pace,$(DUTY_PACES),$(DUTY_BASELINE)/activity/$(pace).saif)
DUTY_BASELINE_RUNS := $(foreach pace,$(DUTY_PACES),$(DUTY_BASELINE)/$(pace)/instances.tsv)
DUTY_LIB := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
DUTY_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: duty-report duty-activity duty-gates

# The RTL with inferred clock gates
$(DUTY_NETLIST): tools/duty_synth.tcl $(RTL_FILES) $(SRAM_VIEW_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	SRAM_VIEWS=$(BUILD)/sram NUM_CORES=$(NUM_CORES) $(SYNTHESIS) tools/duty_synth.tcl $(@D) $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# Activity of that netlist on the workloads of runs P1 to P3
duty-activity: $(DUTY_SAIFS)
$(DUTY_SAIFS) &: $(DUTY_NETLIST) scripts/power/duty/activity.sh scripts/power/duty/flop.v scripts/power/duty/flop_reset.v \
    scripts/power/duty/flop_set.v scripts/power/duty/clock_gate.v \
    scripts/power/lugworm_power_tb.sv
	NETLIST=$(DUTY_NETLIST) SRAM_VIEWS=$(BUILD)/sram OUT=$(DUTY_BUILD)/activity PACES="$(DUTY_PACES)" \
	    JOBS=$(NUM_CORES) sh scripts/power/duty/activity.sh

# Duty of the hold selects and of the pipelines' valid bits in the baseline's own activity, and the split leaf
# shares with the savings at that duty
duty-report: $(DUTY_BASELINE_SAIFS) $(DUTY_BASELINE_RUNS)
	mkdir -p $(DUTY_BUILD)
	python3 scripts/power/duty/hold_duty.py --netlist $(DUTY_BASELINE_LAYOUT)/6_final.v --cell-lib $(DUTY_LIB) \
	    --sram-lib $(DUTY_SRAM_LIB) $(foreach saif,$(DUTY_BASELINE_SAIFS),--saif $(saif)) --out $(DUTY_BUILD)/hold.tsv
	python3 scripts/power/duty/valid_duty.py $(foreach saif,$(DUTY_BASELINE_SAIFS),--saif $(saif)) \
	    --out $(DUTY_BUILD)/valid.tsv
	python3 scripts/power/duty/leaf_shares.py --netlist $(DUTY_BASELINE_LAYOUT)/6_final.v --cell-lib $(DUTY_LIB) \
	    --sram-lib $(DUTY_SRAM_LIB) $(foreach run,$(DUTY_BASELINE_RUNS),--instances $(run)) \
	    --gates $(DUTY_BUILD)/hold.tsv --valid $(DUTY_BUILD)/valid.tsv --out $(DUTY_BUILD)/savings.tsv

# Duty of each inferred gate, from a simulation of the netlist with inferred gates
duty-gates: $(DUTY_SAIFS)
	python3 scripts/power/duty/enable_duty.py --netlist $(DUTY_NETLIST) --cell-lib $(DUTY_LIB) \
	    --sram-lib $(DUTY_SRAM_LIB) $(foreach saif,$(DUTY_SAIFS),--saif $(saif)) --out $(DUTY_BUILD)/gates.tsv
