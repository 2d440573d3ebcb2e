# SRAM characterization in SPICE
# Absolute, since the benches run ngspice in their own folders and the decks include the netlists by this path
CHAR_BUILD ?= $(abspath $(BUILD)/char)
CHAR_JOBS ?= 5
PYTHON_EXE ?= python3

.PHONY: char-read char-extract char-read-extracted char-patterns sram-timing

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

# The extracted netlist's reads take 7 to 17 minutes each, so the grid is cut to three clock slews
char-read-extracted:
	$(PYTHON_EXE) char/read/run.py --netlist extracted --build $(CHAR_BUILD) --jobs $(CHAR_JOBS) \
	    --read-slews 0.02,0.155,0.3 --pulse-slews 0.155

# Read patterns on both ports after a warm-up, on the wired and the extracted netlist
char-patterns:
	$(PYTHON_EXE) char/patterns/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS)
	$(PYTHON_EXE) char/patterns/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS) --netlist extracted \
	    --extracted $(CHAR_BUILD)/netlist/extracted.sp

char-read:
	$(PYTHON_EXE) char/read/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS)
	$(MAKE) sram-timing

# The wired netlist reads wrong at ss on back-to-back reads, so ss's read rows are the wired tt rows scaled by the
# one wired ss access that was measured: dout0's first read, 6.38 ns at 0.05 ns of clock slew and 2 fF
SRAM_SS_WIRED_ACCESS_NS ?= 6.38

sram-timing:
	$(PYTHON_EXE) char/scale_corner.py --corner ss --source tt --measured $(SRAM_SS_WIRED_ACCESS_NS)
	$(PYTHON_EXE) char/collect.py
