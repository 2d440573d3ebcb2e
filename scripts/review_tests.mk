# Own tests of the clocking review's findings, beside the locked testbench

.PHONY: review-tests reset-handshake sram-reads config-fetch

review-tests: reset-handshake sram-reads config-fetch

# Core reset at its minimum length in each clk cycle of the configuration and status handshakes
reset-handshake: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/reset_handshake JOBS=2 sh tests/reset_handshake/run.sh

# The bench's runs with read data defined only after a selected read, and with the macro clock check
sram-reads: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/sram_reads sh tests/sram_reads/run.sh

# Packets that start or run on while presetn is low, each against a run with presetn held high
config-fetch: views
	SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/config_fetch JOBS=2 sh tests/config_fetch/run.sh
