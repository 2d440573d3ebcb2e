# Own tests of the clocking review's findings, beside the locked testbench

.PHONY: review-tests reset-handshake sram-reads

review-tests: reset-handshake sram-reads

# Core reset at its minimum length in each clk cycle of the configuration and status handshakes
reset-handshake: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/reset_handshake JOBS=2 sh tests/reset_handshake/run.sh

# The bench's runs with read data defined only after a selected read, and with the macro clock check
sram-reads: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/sram_reads sh tests/sram_reads/run.sh
