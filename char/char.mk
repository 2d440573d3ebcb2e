# SRAM characterization in SPICE
CHAR_BUILD ?= $(BUILD)/char
CHAR_JOBS ?= 5
PYTHON_EXE ?= python3

.PHONY: char-read sram-timing

char-read:
	$(PYTHON_EXE) char/read/run.py --build $(CHAR_BUILD) --jobs $(CHAR_JOBS)
	$(PYTHON_EXE) char/collect.py

sram-timing:
	$(PYTHON_EXE) char/collect.py
