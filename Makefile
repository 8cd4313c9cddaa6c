ROOT := $(CURDIR)
include flow/flow.mk

SIGNOFF := signoff run signoff/clinker_tic.toml
SIGNOFF_CPUS ?= 8
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all ci model-test cases-check bench early signoff

all: timing

# reference model and its generated cases
model-test:
	python3 -m unittest discover -s model

cases-check:
	rm -rf $(B)/cases
	python3 model/gen_cases.py --out $(B)/cases
	diff -r -q tests/cases $(B)/cases

# testbench on the RTL through the sign-off command
bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(B)/signoff/bench -j $(SIGNOFF_CPUS)

# constraints and taps on the placed design
early: $(B)/place/clinker_tic.def
	$(SIGNOFF) --early $< --out $(B)/signoff/early -j $(SIGNOFF_CPUS)

ci: model-test cases-check bench check-place-selftest check-place early

signoff:
	$(SIGNOFF) --out $(B)/signoff/clinker_tic -j $(SIGNOFF_CPUS)
