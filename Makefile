# Lugworm-CE build

BUILD ?= build/lugworm
NUM_CORES ?= 8
# Synthesis and the layout give the same result only at the same thread count, so they keep one of their own,
# the count at which the committed views were built, whatever NUM_CORES gives the other steps.
LAYOUT_THREADS := 14
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RESULTS := $(BUILD)/results/sky130hd/lugworm/base
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
KIT_COPY := $(BUILD)/kit/sky130_sram_macros
# The specification's slew at the SRAM inputs, which the own check holds at sign-off
SRAM_INPUT_SLEW_NS ?= 0.1
PYTHON_EXE ?= python3
export SRAM_VIEWS := $(abspath $(BUILD)/sram)

# SRAM views: layout, model and one timing view for each sign-off corner
SRAM_TIMING_TABLE ?= char/sram_timing.csv
KIT_SRAM_TYPICAL := sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_VIEW := $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_VIEW_FILES := $(addprefix $(SRAM_VIEW),.lef .gds .v $(foreach corner,$(SRAM_CORNERS),_$(corner).lib))
SRAM_LIB := $(SRAM_VIEW)_ss_100C_1v60.lib
SRAM_TYPICAL_LIB := $(SRAM_VIEW)_tt_025C_1v80.lib
SRAM_FAST_LIB := $(SRAM_VIEW)_ff_n40C_1v95.lib
PLACED_DB = $(RESULTS)/3_place.odb
SRAM_READ_REACH := $(shell sed -n 's/^export SRAM_READ_REACH = //p' flow/config.mk)
PLACED_DEF = $(RESULTS)/3_5_place_dp.def
EQUIVALENCE_NETLIST = $(realpath $(PLACED_DB))

# Content stamps
# A stage waits on the stamp of its committed inputs, which is rewritten only when their content changes, so a fresh
# checkout or a touched file with the same bytes redoes nothing.
STAMPS = $(BUILD)/stamps
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(STAGE_INPUTS.$*) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

STAGE_INPUTS.views = scripts/kit_copy.tcl scripts/kit_check.tcl scripts/sram_views.tcl scripts/sram_corner_views.py \
    $(SRAM_TIMING_TABLE) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(KIT_SRAM_TYPICAL)
STAGE_INPUTS.synth = tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES)
STAGE_INPUTS.flow = flow/config.mk flow/synth_post.tcl constraints/func.sdc
STAGE_INPUTS.floorplan = doc/floorplan_macros.csv flow/pin_order.tcl flow/scan_swap.tcl flow/macro_place.tcl \
    flow/channels.tcl flow/tapcell.tcl flow/pdn.tcl
STAGE_INPUTS.global_place = flow/capture_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl flow/global_place_post.tcl
STAGE_INPUTS.place = flow/detail_place_post.tcl flow/tie_padding.tcl
STAGE_INPUTS.cts = flow/cts_pre.tcl flow/sram_clock.tcl flow/sram_valid.tcl flow/cts_post.tcl flow/tie_padding.tcl \
    flow/corner_sessions.tcl flow/one_corner.tcl flow/flow_constraints.tcl flow/sram_hold.tcl constraints/func.sdc
STAGE_INPUTS.global_route = flow/spare_clock.tcl flow/global_route_pre.tcl flow/global_route_post.tcl flow/tie_padding.tcl
STAGE_INPUTS.eco = flow/eco.tcl flow/corner_sessions.tcl flow/one_corner.tcl flow/flow_constraints.tcl flow/sram_valid.tcl \
    flow/sram_hold.tcl constraints/func.sdc

include tools/tools.mk

# The stock flow, with this project's configuration
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD) BUILD=$(CURDIR)/$(BUILD) NUM_CORES=$(LAYOUT_THREADS) $(FLOW_TOOLS)

.PHONY: views synth floorplan global-place place cts global-route route final gds ci-flow check-placed check-floorplan withdrawn early equivalence

# Run-time SRAM views
# The kit's SRAM library is copied as shipped and loses every view of the withdrawn 512x32 macro, and the views
# that every step reads are derived from that copy alone. Each corner's timing view joins the copy's typical view
# with the measured table. Without the table the views are not built, since no corner may fall back to the kit's.
views: $(SRAM_VIEW_FILES)
$(SRAM_VIEW_FILES) &: $(STAMPS)/views.sum | $(SRAM_TIMING_TABLE)
	tclsh scripts/kit_copy.tcl $(KIT_COPY)
	tclsh scripts/sram_views.tcl $(KIT_COPY) $(BUILD)/sram
	$(PYTHON_EXE) scripts/sram_corner_views.py $(KIT_COPY)/lib/$(KIT_SRAM_TYPICAL) $(SRAM_TIMING_TABLE) \
	    $(BUILD)/sram

$(STAMPS)/views.sum: | $(SRAM_TIMING_TABLE)
$(SRAM_TIMING_TABLE):
	@echo "FAIL no measured SRAM table at $@"; exit 1

synth: $(BUILD)/synth/synth.v

# Flow database from the synthesized netlist
$(RESULTS)/1_synth.odb: $(BUILD)/synth/synth.v $(STAMPS)/flow.sum
	mkdir -p $(RESULTS)
	tclsh scripts/withdrawn_macro.tcl $(RESULTS)/withdrawn_macro.txt $(BUILD)/synth/synth.v
	cp $(BUILD)/synth/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(FLOW) do-floorplan

global-place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sum
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sum
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(FLOW) do-cts

global-route: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/global_route.sum
	$(FLOW) do-5_1_grt

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_2_route_detailed.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# Timing ECO on the routed database, then fill
# The ECO writes 5_2_route.odb, a copy of its input where nothing misses, and fails where a miss is left.
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_detailed.odb $(STAMPS)/eco.sum
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, the router's DEF and netlist for sign-off, and the GDS
final: $(RESULTS)/6_final.def
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(FLOW) do-finish

# The stream writes block pins on the pin datatype alone; drawing metal is added under each, so that a top's wire
# that ends on a pin meets metal.
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds
	$(PYTHON_EXE) scripts/gds_pins.py $@ || (rm -f $@; exit 1)

# Checks on the globally placed design
check-placed: $(PLACED_DB)
	for mode in func shift; do \
	    PLACED_DB=$(PLACED_DB) CHECK_SDC=constraints/$$mode.sdc SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	        SRAM_READ_REACH=$(SRAM_READ_REACH) \
	        $(LAYOUT_SCRIPT) flow/check_placed.tcl > $(BUILD)/check_placed_$$mode.log 2>&1; status=$$?; \
	    grep -E '^(check|FAIL)' $(BUILD)/check_placed_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

check-floorplan: $(PLACED_DB)
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(BUILD)/synth/synth.v MACRO_TABLE=doc/floorplan_macros.csv \
	    FLOW_CONFIG=flow/config.mk LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(check|FAIL|PASS)' $(BUILD)/check_floorplan.log; exit $$status

withdrawn: $(PLACED_DB)
	tclsh scripts/withdrawn_macro.tcl $(BUILD)/withdrawn_macro.txt $(BUILD)/synth/synth.v $(PLACED_DEF)

# The SRAM clock step's valid time check, seen to fail on a capture register clocked late in a copy of a database
# after the tree. The database is only read.
LATE_CAPTURE_DB ?= $(RESULTS)/4_cts.odb
.PHONY: late-capture-fault
late-capture-fault:
	CTS_DB=$(LATE_CAPTURE_DB) SRAM_SLOW_LIB=$(SRAM_LIB) SRAM_FAST_LIB=$(SRAM_FAST_LIB) \
	    $(LAYOUT_SCRIPT) tests/faults/late_capture.tcl

SIGNOFF_CONFIG ?= signoff/lugworm.toml
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PLACED_DEF)

# Whole sign-off, outside CI
# The full flow builds in a folder of its own, so that the CI flow's folder keeps its placed design. The hand-off
# views are built first, so that sign-off can compare the committed views with them. The command, the project's own
# checks, the drop with the block fed at its strap ends and the decap report all run on the final layout. The target
# fails if any of them fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_BUILD ?= build/full
SIGNOFF_FLAGS ?=
SIGNOFF_RESULTS = $(SIGNOFF_BUILD)/results/sky130hd/lugworm/base
SIGNOFF_STEPS := signoff-base signoff-own-checks signoff-strap-ends signoff-decap signoff-abstract
.PHONY: signoff $(SIGNOFF_STEPS)

# Each step runs after a failed one (-k), one at a time. A line that calls make does nothing else, so that
# make -n signoff prints every command and runs none.
signoff:
	$(MAKE) BUILD=$(SIGNOFF_BUILD) gds
	$(MAKE) handoff
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_STEPS)

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-own-checks:
	$(MAKE) BUILD=$(SIGNOFF_BUILD) CHECKS_BUILD=$(SIGNOFF_BUILD)/checks \
	    SCAN_LAYOUT=$(SIGNOFF_RESULTS)/6_final.def XPROP_NETLIST=$(SIGNOFF_RESULTS)/6_final.v \
	    FIGURES_DEF=$(SIGNOFF_RESULTS)/6_final.def FIGURES_SPEF=$(SIGNOFF_RESULTS)/6_final.spef \
	    WITHDRAWN_NETLIST=$(SIGNOFF_RESULTS)/6_final.v WITHDRAWN_DEF=$(SIGNOFF_RESULTS)/6_final.def \
	    own-checks

signoff-strap-ends:
	$(MAKE) BUILD=$(SIGNOFF_BUILD) ir-strap-ends POWER_LAYOUT=$(SIGNOFF_RESULTS) \
	    POWER_OUT=$(SIGNOFF_BUILD)/checks/ir_strap_ends POWER_TABLE=build/signoff/lugworm/power/instances.tsv

signoff-decap:
	mkdir -p $(SIGNOFF_BUILD)/checks
	python3 scripts/decap_capacitance.py --def $(SIGNOFF_RESULTS)/6_final.def --work $(SIGNOFF_BUILD)/checks/decap \
	    > $(SIGNOFF_BUILD)/checks/decap_capacitance.txt; \
	    status=$$?; \
	    cat $(SIGNOFF_BUILD)/checks/decap_capacitance.txt; \
	    exit $$status

# Outline and pins against release 1.2's abstract, which release 1.3 keeps
ABSTRACT_REFERENCE ?= views_1_2/lugworm.lef
signoff-abstract:
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(SIGNOFF_BUILD)/handoff/lugworm.lef

# Hand-off views of the signed-off layout
# They are built from make signoff's final layout and never rebuild it. OpenROAD extracts each corner's parasitics
# from the final DEF with the kit's via resistances, as sign-off does, because the router's own extraction gave 7%
# more capacitance, and the views then read the slow corner's setup 0.29 ns short of sign-off's. OpenROAD also
# writes each mode's constraints, so that their port reference pins are the ones that sign-off finds. Each timing
# view comes from a session that loads one corner and one mode, and is written without the driving cell, which the
# top's own drivers replace.
HANDOFF_DIR ?= $(SIGNOFF_BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_DB = $(SIGNOFF_RESULTS)/6_final.odb
HANDOFF_DEF = $(SIGNOFF_RESULTS)/6_final.def
HANDOFF_SRAM = $(SIGNOFF_BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8
HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(HANDOFF_SRAM).lef
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES.ss_100C_1v60 = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES.tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES.ff_n40C_1v95 = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
HANDOFF_TIMING_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),lugworm_$(mode)_$(corner).lib))
HANDOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),lugworm_$(corner).spef)
HANDOFF_TEXT_VIEWS = lugworm.lef $(HANDOFF_TIMING_VIEWS) $(foreach mode,$(HANDOFF_MODES),lugworm_$(mode).sdc)
HANDOFF_BUILT_VIEWS = lugworm.gds lugworm.odb lugworm.v $(HANDOFF_PARASITICS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT_VIEWS) $(HANDOFF_BUILT_VIEWS))

.PHONY: handoff check-handoff release-views
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/release.txt
	$(MAKE) --no-print-directory check-handoff

$(HANDOFF_DIR)/lugworm.gds: $(SIGNOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lugworm.odb: $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lugworm.v: $(SIGNOFF_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lugworm.lef: $(HANDOFF_DB) scripts/handoff_abstract.tcl
	mkdir -p $(@D)/logs
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ $(LAYOUT_SCRIPT) scripts/handoff_abstract.tcl > $(@D)/logs/lef.log 2>&1 \
	    || (tail -20 $(@D)/logs/lef.log; exit 1)

# Parasitics, one corner a session
# The date line is blanked, so that the same layout always gives the same file.
$(HANDOFF_DIR)/lugworm_%.spef: $(HANDOFF_DEF) $(HANDOFF_SRAM).lef scripts/handoff_parasitics.tcl
	mkdir -p $(@D)/logs
	HANDOFF_DEF=$(HANDOFF_DEF) LEF_FILES="$(HANDOFF_LEFS)" RC_RULES=$(RC_RULES.$*) \
	    HANDOFF_SPEF=$@.new openroad -no_splash -no_init -threads 1 -exit scripts/handoff_parasitics.tcl \
	    > $(@D)/logs/parasitics_$*.log 2>&1 || (tail -20 $(@D)/logs/parasitics_$*.log; exit 1)
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@.new
	mv $@.new $@

# Each mode's constraints less the driving cell
$(HANDOFF_DIR)/logs/views_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Timing views, one mode and one corner a session
define handoff_timing_view
$(HANDOFF_DIR)/lugworm_$(1)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/lugworm_%.spef $(HANDOFF_DIR)/logs/views_$(1).sdc scripts/handoff_timing.tcl
	HANDOFF_DB=$(HANDOFF_DB) LIB_FILES="$(KIT_LIB)/sky130_fd_sc_hd__$$*.lib $(HANDOFF_SRAM)_$$*.lib" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/lugworm_$$*.spef VIEWS_SDC=$(HANDOFF_DIR)/logs/views_$(1).sdc \
	    HANDOFF_LIBRARY=lugworm_$(1)_$$* HANDOFF_LIB=$$@ $(LAYOUT_SCRIPT) scripts/handoff_timing.tcl \
	    > $(HANDOFF_DIR)/logs/timing_$(1)_$$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/timing_$(1)_$$*.log; exit 1)
	grep -E '^worst slack' $(HANDOFF_DIR)/logs/timing_$(1)_$$*.log | sed 's/^/$(1) $$*: /'
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing_view,$(mode))))

# Each mode's constraints as the timer resolves them, at the slow corner
$(HANDOFF_DIR)/lugworm_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/lugworm_ss_100C_1v60.spef scripts/handoff_constraints.tcl
	HANDOFF_DEF=$(HANDOFF_DEF) LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(SLOW_LIB) $(HANDOFF_SRAM)_ss_100C_1v60.lib" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/lugworm_ss_100C_1v60.spef MODE_SDC=$< HANDOFF_SDC=$@ \
	    openroad -no_splash -no_init -threads 1 -exit scripts/handoff_constraints.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1)

# Size and checksum of the views that are not committed
$(HANDOFF_DIR)/release.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BUILT_VIEWS))
	echo "# Written by make handoff: bytes and SHA-256 of each view that is built and not committed" > $@.new
	for view in $(HANDOFF_BUILT_VIEWS); do \
	    echo "$$view $$(stat -c %s $(HANDOFF_DIR)/$$view) $$(sha256sum < $(HANDOFF_DIR)/$$view | cut -d' ' -f1)"; \
	done >> $@.new
	mv $@.new $@

check-handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_GDS=$(SIGNOFF_RESULTS)/6_final.gds \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_SAME_LEF=$(HANDOFF_SAME_LEF) \
	    sta -no_init -no_splash -exit scripts/check_handoff.tcl

# Committed copy of the release's text views and of the record of the others
# Sign-off compares each file with the hand-off build.
RELEASE_VIEWS ?= views
release-views: handoff
	mkdir -p $(RELEASE_VIEWS)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT_VIEWS) release.txt) $(RELEASE_VIEWS)/

# Layout pictures of make signoff's layouts
# KLayout reads a relative LEF path from the DEF's folder, so every path is absolute.
PICTURE_LEFS = $(abspath $(TECH_LEF) $(CELL_LEF) $(SIGNOFF_BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef)
PICTURE := LEF_FILES="$(PICTURE_LEFS)" $(PYTHON_EXE) scripts/layout_picture.py
.PHONY: pictures
pictures:
	DEF=$(SIGNOFF_RESULTS)/6_final.def IMAGE=runs/layout_final.png $(PICTURE)
	DEF=$(SIGNOFF_RESULTS)/3_5_place_dp.def IMAGE=runs/layout_placed.png $(PICTURE)

include scripts/checks.mk
include scripts/acceptance.mk
include scripts/power.mk
include scripts/review_tests.mk
include scripts/mutant_tests.mk
include scripts/slew_test.mk
include char/char.mk

ci-flow: views
	$(MAKE) place
	$(MAKE) check-placed
	$(MAKE) check-floorplan
	$(MAKE) withdrawn
	$(MAKE) equivalence
	$(MAKE) early

# Landing checks, the README's test command
.PHONY: test model-test sram-views-test unit-test sram-row bench-checks function
test: model-test sram-views-test unit-test sram-row bench-checks review-tests mutant-tests function ci-flow

model-test:
	python3 -m pytest -q tests/model

sram-views-test:
	python3 -m pytest -q tests/sram_views

# Decision errors of the model against the residual offset at M = 4, the specification's figure (Phase tracker)
.PHONY: m4-offset-limit
m4-offset-limit:
	python3 scripts/m4_offset_limit.py --jobs 4 --output runs/m4_offset_limit.txt

# Configuration taken by packets that start just after presetn ends (interface, Where requests meet)
.PHONY: presetn-window
presetn-window: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/presetn_window sh scripts/presetn_window/run.sh \
	    > runs/presetn_window.txt

unit-test: views
	mkdir -p $(BUILD)/unit $(BUILD)/unit_tracker $(BUILD)/unit_cases
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/$(BUILD)/unit
	$(MAKE) -C tests/unit -f tracker.mk BUILD=$(CURDIR)/$(BUILD)/unit_tracker
	BUILD=$(BUILD)/unit_cases sh tests/unit/run_cases.sh

# The SRAM wrapper's assertion fires with both ports on one row and stays quiet on neighbouring rows
sram-row: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/sram_row sh tests/sram_row/run.sh

# Every bench run with the table index checks bound into the RTL, which sign-off's bench may not reach
bench-checks: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/tb sh tb/run.sh

function: views
	signoff run signoff/lugworm.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function
include scripts/power_report.mk
include scripts/shaper_trial.mk
