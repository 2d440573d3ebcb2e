# Acceptance record of a build with its final layout, by default make signoff's

ACCEPTANCE_BUILD ?= build/full
ACCEPTANCE_RECORD ?= runs/acceptance.rst

# Another layout of the build, its synthesized netlist and the checkout whose bench measures the latency, each
# taken from the build by default; the build and the checkout must be absolute when a checkout is given.
ACCEPTANCE_RESULTS ?=
ACCEPTANCE_NETLIST ?=
ACCEPTANCE_SOURCE ?=
ACCEPTANCE_WORK ?=

.PHONY: acceptance
acceptance:
	ACCEPTANCE_BUILD=$(ACCEPTANCE_BUILD) ACCEPTANCE_RECORD=$(ACCEPTANCE_RECORD) ACCEPTANCE_RESULTS=$(ACCEPTANCE_RESULTS) \
	    ACCEPTANCE_NETLIST=$(ACCEPTANCE_NETLIST) ACCEPTANCE_SOURCE=$(ACCEPTANCE_SOURCE) ACCEPTANCE_WORK=$(ACCEPTANCE_WORK) \
	    sh scripts/acceptance_record.sh
