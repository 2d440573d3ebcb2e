# Release 1.1: the oscillator word limit, as a metal-only change on release 1.0's layout

ECO_DIR = $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCH = eco/osc_limit.patch
ECO_SCRIPT ?= eco/osc_limit.tcl
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_NETLIST = $(ECO_DIR)/synth/synth.v
ECO_RESULTS = $(BUILD)/results/sky130hd/lugworm/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco
ECO_CONFIG = signoff/lugworm_eco.toml

# The copy's RTL, read once its design file stands
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco eco-source eco-design eco-synth eco-layout eco-function

eco: eco-design eco-synth eco-layout

# Patched copy of the checkout
# The copy is redone when the patch or any tracked file changes its content. A hunk that does not apply exactly,
# without fuzz, fails the copy, because the patch is a diff against release 1.0 and must find it unchanged.
STAGE_INPUTS.eco_source = $(sort $(ECO_PATCH) $(shell git ls-files))

eco-source: $(ECO_DIR)/source.sha1
$(ECO_DIR)/source.sha1: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	git ls-files -z > $(ECO_DIR)/source.list
	xargs -0 cp --parents --no-dereference --preserve=mode -t $(ECO_SOURCE) < $(ECO_DIR)/source.list
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $(ECO_PATCH) \
	    || (rm -rf $(ECO_SOURCE); exit 1)
	cd $(ECO_SOURCE) && find . -type f -printf '%P\n' | LC_ALL=C sort | xargs sha1sum > $(abspath $@).new
	mv $@.new $@

# Design file of the copy
# Every path of the checkout's design file gains the copy's folder, so that sign-off, which runs from the project's
# root, reads the patched RTL and the copy's bench, model, specification and constraints. The file is rewritten only
# when its content changes.
define ECO_DESIGN_PROGRAM
import json
import sys

folder = sys.argv[1]
design = json.load(sys.stdin)

def moved(value):
    if value is None:
        return None
    if isinstance(value, list):
        return [folder + "/" + path for path in value]
    return folder + "/" + value

for key in ("files", "inc", "spec", "model"):
    design[key] = moved(design[key])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
for key in ("config", "sdc"):
    design["flow"][key] = moved(design["flow"][key])
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_DESIGN_PROGRAM

eco-design: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO_DIR)/source.sha1 FORCE
	python3 -c "$$ECO_DESIGN_PROGRAM" $(ECO_SOURCE) < $(ECO_SOURCE)/design.json > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# Resynthesis of the copy, with release 1.0's script and settings
STAGE_INPUTS.eco_synth = tools/synth.tcl constraints/func.sdc $(ECO_DESIGN) $(ECO_RTL_FILES)
$(STAMPS)/eco_synth.sum: $(ECO_DESIGN)

eco-synth: $(ECO_NETLIST)

include tools/eco.mk

# ECO on release 1.0's final layout
# The script starts from the final database and constraints and writes the eco variant's 6_1_fill.odb and .sdc.
# The stock final steps copy 5_route.sdc into 6_final.sdc, so the ECO's constraints stand in for it there.
STAGE_INPUTS.eco_layout = $(ECO_SCRIPT)

eco-layout: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.def $(STAMPS)/eco_layout.sum
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	ECO_START_DB=$(abspath $(RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(RESULTS)/6_final.sdc) \
	    $(ECO_FLOW) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.sdc
	test -s $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds
	$(PYTHON_EXE) scripts/gds_pins.py $@ || (rm -f $@; exit 1)

# Landing checks of the ECO's function, beside release 1.0's
# The copy's bench runs with its table index and word settling checks bound into the RTL, and the copy's unit
# bench of the tracker and estimator runs on the limited word.
eco-function: views $(ECO_DESIGN)
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/model
	mkdir -p $(ECO_DIR)/tb $(ECO_DIR)/unit_tracker
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(abspath $(ECO_DIR)/tb) sh $(ECO_SOURCE)/tb/run.sh
	$(MAKE) -C $(ECO_SOURCE)/tests/unit -f tracker.mk BUILD=$(abspath $(ECO_DIR)/unit_tracker)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -D build=$(BUILD) -j $(NUM_CORES) \
	    --out $(BUILD)/signoff_eco_function

# The ECO's own checks on its final layout
include eco/checks.mk
