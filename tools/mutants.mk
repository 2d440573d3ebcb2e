# Equivalence proofs of the surviving mutants that no test at the ports can catch
#   make -f tools/mutants.mk mutant-proofs [MUTANTS="default_14 ..."] [BUILD=build/NAME] [NUM_CORES=N]
# Each proof compares the RTL with a copy carrying one mutant (tools/eqcheck_mutants/NAME.patch), sequentially
# from a reset of both domains, and passes only on the checker's exit 0. Units listed under BOXES.NAME are left
# out as black boxes whose outputs are free, which only widens what the proof covers.

BUILD ?= build/lugworm
NUM_CORES ?= 4
MUTANT_BUDGET_S ?= 900
MUTANTS ?= default_14 default_90 seed2_90 seed2_2 seed2_8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SLOW_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MUTANT_SRAM_LIB ?= $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib
MUTANT_HARNESS = tools/eqcheck_mutants/lugworm_proof.sv

# Units boxed for each proof
BOXES.default_14 = lugworm_phase_tracker lugworm_midamble_estimator lugworm_data_buffer lugworm_interpolator lugworm_combiner
BOXES.default_90 = lugworm_phase_tracker lugworm_midamble_estimator lugworm_data_buffer lugworm_interpolator
BOXES.seed2_90 = lugworm_phase_tracker lugworm_data_buffer lugworm_interpolator lugworm_combiner
BOXES.seed2_2 = lugworm_midamble_estimator lugworm_data_buffer lugworm_interpolator lugworm_combiner
BOXES.seed2_8 =

# The checker refuses a path through a link, so the proofs work in the real path of the build folder
MUTANT_DIR = $(realpath $(BUILD))/mutant_proofs
MUTANT_LIBS = --lib $(SLOW_LIB) --lib $(MUTANT_SRAM_LIB)

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))
	@echo "mutant proofs passed: $(MUTANTS)"

# Reference of the RTL and of the mutated copy, the copy lowered to gate cells
mutant-proof-%: tools/eqcheck_mutants/%.patch
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	mkdir -p $(BUILD)
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/$*/
	patch -s -p0 -d $(MUTANT_DIR)/$* < tools/eqcheck_mutants/$*.patch
	gatesyn ref --top lugworm_proof $(MUTANT_LIBS) $(addprefix --blackbox ,$(BOXES.$*)) \
	    -o $(MUTANT_DIR)/$*/in/golden.v --findings $(MUTANT_DIR)/$*/golden.findings $(RTL_FILES) $(MUTANT_HARNESS) \
	    > $(MUTANT_DIR)/$*/golden.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/golden.log; exit 1; }
	gatesyn ref --top lugworm_proof $(MUTANT_LIBS) $(addprefix --blackbox ,$(BOXES.$*)) \
	    -o $(MUTANT_DIR)/$*/mutant_ref.v --findings $(MUTANT_DIR)/$*/mutant.findings \
	    $(addprefix $(MUTANT_DIR)/$*/,$(RTL_FILES)) $(MUTANT_HARNESS) \
	    > $(MUTANT_DIR)/$*/mutant.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/mutant.log; exit 1; }
	sed -e 's|@REFERENCE@|$(MUTANT_DIR)/$*/mutant_ref.v|; s|@BOXES@|$(MUTANT_DIR)/$*/in/golden.v.boxes|' \
	    -e 's|@OUTPUT@|$(MUTANT_DIR)/$*/in/mutant.v|' \
	    -e 's|@SLOW_LIB@|$(SLOW_LIB)|; s|@SRAM_LIB@|$(MUTANT_SRAM_LIB)|' \
	    tools/eqcheck_mutants/lower.ys > $(MUTANT_DIR)/$*/lower.ys
	yosys -q -s $(MUTANT_DIR)/$*/lower.ys > $(MUTANT_DIR)/$*/lower.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/lower.log; exit 1; }
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|; s|@SRAM_LIB@|$(MUTANT_SRAM_LIB)|' \
	    -e 's|@THREADS@|$(NUM_CORES)|; s|@BUDGET@|$(MUTANT_BUDGET_S)|' \
	    tools/eqcheck_mutants/job.yaml > $(MUTANT_DIR)/$*/job.yaml
	cd $(MUTANT_DIR)/$* && eqcheck --config job.yaml > proof.log 2>&1; status=$$?; \
	    grep -h "Verdict" proof.log | tail -1; \
	    test $$status -eq 0 || { echo "mutant $*: no proof (exit $$status)"; exit 1; }
