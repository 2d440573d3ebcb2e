# Own tests of the mutants that the locked testbench leaves alive
# Each test must pass on the RTL as committed and fail on a copy with its mutant applied (tests/mutants/NAME.patch),
# with the lines of tests/mutants/NAME.expected, in two states and in four. The target fails otherwise. SIMULATE,
# the four-state simulator, comes from tools/checks.mk through scripts/checks.mk.

MUTANT_TESTS := status_reset request_next refiner_reset
MUTANT_TEST_JOBS ?= 2

.PHONY: mutant-tests
mutant-tests: views
	@status=0; \
	for name in $(MUTANT_TESTS); do \
	    SRAM_VIEWS=$(abspath $(BUILD)/sram) BUILD=$(BUILD)/mutant_tests JOBS=$(MUTANT_TEST_JOBS) SIMULATE=$(SIMULATE) \
	        sh tests/mutants/run.sh $$name || status=1; \
	done; \
	exit $$status
