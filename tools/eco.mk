# Resynthesis of the ECO's patched copy (eco/eco.mk), with release 1.0's script and settings

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum $(SRAM_VIEW_FILES)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	SRAM_VIEWS=$(BUILD)/sram NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="" \
	    $(SYNTHESIS) tools/synth.tcl $(ECO_DIR)/synth $(ECO_DIR)/synth/stages $(ECO_RTL_FILES) \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO_DIR)/synth/synth.log
