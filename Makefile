ROOT := $(CURDIR)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include flow/flow.mk
include checks/checks.mk

SIGNOFF := signoff run signoff/clinker_tic.toml
SIGNOFF_CPUS ?= 8
CI_CHECKS ?= lock,design,bench,mutants,coverage
LAYOUT_CHECKS ?= placement,macros,routing,grid,antenna,constrained,sdc,exceptions,slack,electrical,clocks

# an own check whose miss signoff/pending lists by its name passes
listed = sh checks/listed.sh $(1) $(MAKE) --no-print-directory $(2)

.PHONY: all ci model-test cases-check bench early layout-signoff own-checks signoff handoff

all: final views

# reference model and its generated cases
model-test:
	python3 -m unittest discover -s model

cases-check:
	rm -rf $(B)/cases
	python3 model/gen_cases.py --out $(B)/cases
	diff -r -q tests/cases $(B)/cases

# testbench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(B)/signoff/bench -j $(SIGNOFF_CPUS)

# constraints and taps on the placed design
early: $(B)/place/clinker_tic.def
	$(SIGNOFF) --early $< --out $(B)/signoff/early -j $(SIGNOFF_CPUS)

# the routed layout's placement, routing, grid and timing
layout-signoff: $(B)/final/clinker_tic.gds
	$(SIGNOFF) --only $(LAYOUT_CHECKS) --out $(B)/signoff/layout -j $(SIGNOFF_CPUS)

# what the sign-off does not measure
own-checks: $(B)/final/clinker_tic.gds
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest xprop xprop-selftest targets-selftest
	$(call listed,targets,targets)
	$(call listed,correlation,correlation)
	$(MAKE) --no-print-directory correlation-selftest
	$(MAKE) --no-print-directory equiv equiv-selftest CHECK_STAGE=place
	$(call listed,equiv_routed,equiv CHECK_STAGE=final)

ci: model-test cases-check bench check-place-selftest check-place early layout-signoff own-checks

# the models are measured before the hand-off counts as built
handoff: $(B)/handoff/manifest.txt liberty-match

signoff: final views own-checks
	$(SIGNOFF) --out $(B)/signoff/clinker_tic -j $(SIGNOFF_CPUS)
