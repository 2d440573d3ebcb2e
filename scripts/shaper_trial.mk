# Trial of the rise-delaying SRAM clock shaper on the routed layout
# The router puts a shaper in front of every port's clock gate, beside it, and routes the changed nets. OpenROAD
# extracts each corner and times it in a session of its own with the shaped clocks declared at the shapers' outputs,
# and each macro clock pin gets the window of shaper delay that gives both its phases the macro's minimum plus the
# margin (run record Window of the rise-delaying SRAM clock shaper). Nothing here enters the build's layout.
TRIAL ?= $(BUILD)/shaper_trial
TRIAL_DEF ?= $(RESULTS)/6_final.def
TRIAL_SRAM ?= $(SRAM_VIEW)
TRIAL_CHAIN ?= dlygate4sd3_1 dlygate4sd3_1 dlygate4sd1_1
TRIAL_GATE ?= and2_1
TRIAL_SHIFT ?= 0.3
TRIAL_LEFS = $(TECH_LEF) $(CELL_LEF) $(abspath $(TRIAL_SRAM)).lef
TRIAL_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

shaper-window: $(TRIAL_DEF) $(TRIAL_SRAM).lef $(foreach corner,$(SRAM_CORNERS),$(TRIAL_SRAM)_$(corner).lib)
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)
	TRIAL_DEF=$(abspath $(TRIAL_DEF)) TRIAL_LEFS="$(TRIAL_LEFS)" TRIAL_CHAIN="$(TRIAL_CHAIN)" TRIAL_GATE=$(TRIAL_GATE) \
	    TRIAL_OUT=$(abspath $(TRIAL)) timeout 1800 env $(LAYOUT_SCRIPT) scripts/shaper_trial/insert_shapers.tcl \
	    > $(TRIAL)/insert.log 2>&1 || { tail -5 $(TRIAL)/insert.log; exit 1; }
	grep -q 'Number of violations = 0' $(TRIAL)/insert.log || { echo "shaper trial: routing left violations"; exit 1; }
	@status=0; \
	for pair in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
	    corner=$${pair%%:*}; \
	    TRIAL_LEFS="$(TRIAL_LEFS)" TRIAL_OUT=$(abspath $(TRIAL)) TRIAL_RULES=$(TRIAL_RULES).$${pair##*:}.calibre \
	        TRIAL_SPEF=$(abspath $(TRIAL))/$$corner.spef timeout 1800 openroad -no_splash -exit \
	        scripts/shaper_trial/extract.tcl > $(TRIAL)/extract_$$corner.log 2>&1 || status=1; \
	done; \
	test $$status -eq 0 || { echo "shaper trial: extraction failed (logs in $(TRIAL))"; exit 1; }
	@status=0; \
	for run in ss_100C_1v60:0 tt_025C_1v80:0 ff_n40C_1v95:0 ss_100C_1v60:$(TRIAL_SHIFT) ss_100C_1v60:-$(TRIAL_SHIFT); do \
	    corner=$${run%%:*}; delta=$${run##*:}; \
	    LIB_FILES="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(TRIAL_SRAM)_$$corner.lib" TRIAL_LEFS="$(TRIAL_LEFS)" \
	        TRIAL_OUT=$(abspath $(TRIAL)) \
	        TRIAL_SPEF=$(abspath $(TRIAL))/$$corner.spef TRIAL_SDC=constraints/func.sdc TRIAL_CORNER=$$corner \
	        TRIAL_DELTA=$$delta TRIAL_TABLE=$(TRIAL)/window_$${corner}_$$delta.csv \
	        TRIAL_DECLARED=$(TRIAL)/declared_$${corner}_$$delta.txt \
	        timeout 1800 openroad -no_splash -exit scripts/shaper_trial/window.tcl > $(TRIAL)/window_$${corner}_$$delta.log 2>&1 \
	        && grep -q '^window table' $(TRIAL)/window_$${corner}_$$delta.log || status=1; \
	done; \
	test $$status -eq 0 || { echo "shaper trial: timing failed (logs in $(TRIAL))"; exit 1; }
	for corner in $(SRAM_CORNERS); do cp $(TRIAL)/declared_$${corner}_0.txt $(TRIAL)/declared_$$corner.txt; done
	sed 's|@TRIAL_OUT@|$(abspath $(TRIAL))|' scripts/shaper_trial/declared.tcl.in > $(TRIAL)/declared.tcl
	$(PYTHON_EXE) scripts/shaper_trial/window.py --tables $(TRIAL) --sram-table $(SRAM_TIMING_TABLE) \
	    --delta $(TRIAL_SHIFT) --output $(TRIAL)/window.csv

# Sign-off's timing of the trial layout with the declared clocks, for the pulse width in sign-off's own model
shaper-window-signoff:
	test -f $(TRIAL)/declared.tcl || { echo "shaper trial: run make shaper-window first"; exit 1; }
	$(PYTHON_EXE) scripts/shaper_trial/signoff_config.py --config signoff/lugworm.toml --def $(abspath $(TRIAL))/shaped.def \
	    --constraints $(abspath $(TRIAL))/declared.tcl --output $(TRIAL)/signoff.toml
	signoff run $(TRIAL)/signoff.toml -D build=$(abspath $(BUILD)) --only slack --out $(TRIAL)/signoff -j $(NUM_CORES) \
	    | tee $(TRIAL)/signoff.log
