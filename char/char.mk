# SRAM characterization in SPICE
CHAR_BUILD ?= $(BUILD)/char
CHAR_JOBS ?= 5
PYTHON_EXE ?= python3

.PHONY: char-read sram-timing

char-read:
	$(PYTHON_EXE) char/read/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS)
	$(MAKE) sram-timing

# The wired netlist reads wrong at ss on back-to-back reads, so ss's read rows are the wired tt rows scaled by the
# one wired ss access that was measured: dout0's first read, 6.38 ns at 0.05 ns of clock slew and 2 fF
SRAM_SS_WIRED_ACCESS_NS ?= 6.38

sram-timing:
	$(PYTHON_EXE) char/scale_corner.py --corner ss --source tt --measured $(SRAM_SS_WIRED_ACCESS_NS)
	$(PYTHON_EXE) char/collect.py
