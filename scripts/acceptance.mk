# Acceptance record of a build with its final layout, by default make signoff's

ACCEPTANCE_BUILD ?= build/full
ACCEPTANCE_RECORD ?= runs/acceptance.rst

.PHONY: acceptance
acceptance:
	ACCEPTANCE_BUILD=$(ACCEPTANCE_BUILD) ACCEPTANCE_RECORD=$(ACCEPTANCE_RECORD) sh scripts/acceptance_record.sh
