# SRAM characterization in SPICE
# Absolute, since the benches run ngspice in their own folders and the decks include the netlists by this path
CHAR_BUILD ?= $(abspath $(BUILD)/char)
CHAR_JOBS ?= 5
PYTHON_EXE ?= python3

.PHONY: char-read char-extract char-contacts char-read-extracted char-read-drawn char-patterns sram-timing

# Extracted netlist of the macro: the periphery and its routing flat with resistance from a copy of the kit's
# layout whose array is cut down to the ends of its lines, the array's lines measured on three-column and
# three-row strips, and the two joined with the kit's cells on RC ladders
EXTRACT_BUILD := $(CHAR_BUILD)/extract
EXTRACT_LAYOUT := $(EXTRACT_BUILD)/layout
MAGIC_RC := $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc
MAGIC_RUN = magic -dnull -noconsole -rcfile $(MAGIC_RC)

char-extract:
	rm -rf $(EXTRACT_LAYOUT) && mkdir -p $(EXTRACT_BUILD)/periphery $(EXTRACT_BUILD)/strips/column $(EXTRACT_BUILD)/strips/row $(CHAR_BUILD)/netlist
	cp -a $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag $(EXTRACT_LAYOUT)
	$(PYTHON_EXE) char/extract/array_stub.py $(EXTRACT_LAYOUT)/sky130_sram_1kbyte_1rw1r_32x256_8_replica_bitcell_array.mag
	cd $(EXTRACT_BUILD)/periphery && EXTRACT_LAYOUT=$(abspath $(EXTRACT_LAYOUT)) $(MAGIC_RUN) $(abspath char/extract/periphery.tcl) > magic.log
	cd $(EXTRACT_BUILD)/strips/column && EXTRACT_STRIP=column $(MAGIC_RUN) $(abspath char/extract/strips.tcl) > magic.log
	cd $(EXTRACT_BUILD)/strips/row && EXTRACT_STRIP=row $(MAGIC_RUN) $(abspath char/extract/strips.tcl) > magic.log
	$(PYTHON_EXE) char/extract/strip_figures.py $(EXTRACT_BUILD)/strips
	$(PYTHON_EXE) char/extract/assemble.py --periphery $(EXTRACT_BUILD)/periphery/periphery_rc.spice \
	    --capacitance $(EXTRACT_BUILD)/periphery/periphery_c.spice --resistance $(EXTRACT_BUILD)/periphery/periphery.res.ext --extraction $(EXTRACT_BUILD)/periphery/periphery.ext \
	    --output $(CHAR_BUILD)/netlist/extracted.sp
	$(PYTHON_EXE) char/extract/check_devices.py $(CHAR_BUILD)/netlist/extracted.sp
	$(PYTHON_EXE) char/margin/supply.py --periphery $(EXTRACT_BUILD)/periphery/periphery_rc.spice \
	    --capacitance $(EXTRACT_BUILD)/periphery/periphery_c.spice --resistance $(EXTRACT_BUILD)/periphery/periphery.res.ext \
	    --extraction $(EXTRACT_BUILD)/periphery/periphery.ext --map $(CHAR_BUILD)/netlist/extracted.json \
	    --output $(CHAR_BUILD)/netlist/drawn.sp
	$(PYTHON_EXE) char/extract/check_devices.py $(CHAR_BUILD)/netlist/drawn.sp

# Diffusion strips and contacts of every transistor cell in the kit's layout of the macro
char-contacts:
	$(PYTHON_EXE) char/extract/contacts.py --output char/results/contacts.csv

# The extracted netlist's reads take 7 to 17 minutes each (ss at a 25 ns period, since no ss read completes at
# 80 MHz); every clock slew of the grid is read, and the pulse widths are searched at 0.155 ns alone
char-read-extracted:
	$(PYTHON_EXE) char/read/run.py --netlist extracted --build $(CHAR_BUILD) --jobs $(CHAR_JOBS) --pulse-slews 0.155
	$(MAKE) sram-timing

# The views' basis from release 1.6: the drawn netlist, the extracted one with the macro's supply nets and every
# transistor's source contact as drawn. No corner reads within 6.25 ns on it, so every corner runs at a longer period
# (char/read/run.py), and a transient takes 20 to 50 minutes; CHAR_SLOTS, when set, shares the cores with other benches
char-read-drawn:
	$(PYTHON_EXE) char/read/run.py --netlist drawn --build $(CHAR_BUILD) --jobs $(CHAR_JOBS) --pulse-slews 0.155
	$(MAKE) sram-timing

# Read patterns on both ports after a warm-up, on the wired and the extracted netlist
char-patterns:
	$(PYTHON_EXE) char/patterns/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS)
	$(PYTHON_EXE) char/patterns/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS) --netlist extracted \
	    --extracted $(CHAR_BUILD)/netlist/extracted.sp

# The wired netlist's benches (release 1.3's basis); their results stand beside the extracted ones in the records
char-read:
	$(PYTHON_EXE) char/read/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS)

# Release 1.6's table: every read row from the drawn netlist at its own corner, none scaled. Release 1.4's table took
# them from the extracted netlist (char-read-extracted), and release 1.3's from the wired netlist with ss scaled from tt
# (char/scale_corner.py, read_scaled_ss.csv); their commits rebuild them.
sram-timing:
	$(PYTHON_EXE) char/collect.py --basis drawn
