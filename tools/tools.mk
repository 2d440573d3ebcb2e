# Tools that run each step: gatesyn (synthesis), laypnr (place and route), eqcheck (equivalence)
# The Makefile names none of them; it uses the variables and rules below.

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# Stock flow on the router
FLOW_TOOLS := OPENROAD_EXE=$(ROUTER)

# A script in the router, with the project's folder as PROJECT
LAYOUT_SCRIPT := PROJECT=$(CURDIR) $(ROUTER) -no_splash -exit

# Synthesis
$(BUILD)/synth/synth.v: $(STAMPS)/synth.sum $(SRAM_VIEW_FILES)
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SRAM_VIEWS=$(BUILD)/sram NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="" \
	    $(SYNTHESIS) tools/synth.tcl $(BUILD)/synth $(BUILD)/synth/stages $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log

# Equivalence of the flow's last netlist with the RTL, in two proofs: RTL to synthesized netlist, guided by the
# synthesis stages, and synthesized to placed netlist, register by register with scan_en held at 0. scan_out
# leaves the second proof, because the synthesized netlist ties it low, as the RTL does, and the placed netlist
# drives it from the chains. The checker wants its inputs one folder below a working folder that is not reached
# through a link.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
EQUIVALENCE_NETLIST_VARS = LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
    LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)"
equivalence: $(EQUIVALENCE_NETLIST) $(BUILD)/synth/synth.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(EQUIVALENCE_NETLIST_VARS) NETLIST_IN=$(BUILD)/synth/synth.v NETLIST_OUT=$(EQUIVALENCE_DIR)/in/synth.v \
	    $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl > $(EQUIVALENCE_DIR)/synth_netlist.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE_DIR)/synth_netlist.log; exit 1)
	$(EQUIVALENCE_NETLIST_VARS) NETLIST_IN=$(EQUIVALENCE_NETLIST) NETLIST_OUT=$(EQUIVALENCE_DIR)/in/placed.v \
	    $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl > $(EQUIVALENCE_DIR)/placed_netlist.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE_DIR)/placed_netlist.log; exit 1)
	cp $(BUILD)/synth/synth.v $(EQUIVALENCE_DIR)/in/synth_full.v
	$(SYNTHESIS) ref --top lugworm --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	    -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/ref.findings $(RTL_FILES) \
	    > $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1)
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	for proof in rtl layout; do \
	    sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|; s|@SRAM_LIB@|$(realpath $(SRAM_LIB))|' tools/eqcheck_$$proof.yaml > $(EQUIVALENCE_DIR)/$$proof.yaml; \
	done
	cd $(EQUIVALENCE_DIR) && for proof in rtl layout; do \
	    $(EQUIVALENCE) --config $$proof.yaml > $$proof.log 2>&1; status=$$?; \
	    grep -h "Verdict" $$proof.log | tail -1; \
	    test $$status -eq 0 || exit $$status; \
	done
