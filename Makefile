ROOT := $(CURDIR)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include flow/flow.mk
include checks/checks.mk
include checks/floorplan_levels.mk
include checks/levels.mk
include checks/scan_levels.mk
include checks/ir_levels.mk
include flow/handoff_dual.mk
include checks/handoff_dual.mk

# sign-off runs beside the flow's, which holds FLOW_CPUS
SIGNOFF_CPUS    ?= 8
SIGNOFF_CPU_SET ?= 6-14
SIGNOFF := taskset -c $(SIGNOFF_CPU_SET) signoff run signoff/clinker_tic.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage
LAYOUT_CHECKS ?= placement,macros,routing,grid,antenna,constrained,sdc,exceptions,slack,electrical,clocks

# an own check whose miss signoff/pending lists by its name passes
listed = sh checks/listed.sh $(1) $(MAKE) --no-print-directory $(2)

.PHONY: all ci ci-rtl ci-layout model-test cases-check bench early layout-signoff own-checks signoff handoff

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
	$(MAKE) -j1 --no-print-directory scan-shift scan-shift-selftest xprop xprop-selftest targets-selftest
	$(call listed,targets,-j1 targets)
	$(call listed,correlation,-j1 correlation)
	$(MAKE) -j1 --no-print-directory correlation-selftest
	$(MAKE) -j1 --no-print-directory equiv equiv-selftest CHECK_STAGE=final

# The flat block's bench, coverage and mutants run beside its flow and the
# derivative's levels, and its own checks beside its layout's sign-off and the
# levels' bench: three jobs at a time, on CPU sets of their own.
ci:
	$(MAKE) --no-print-directory -j3 ci-rtl ci-layout ci-levels SIGNOFF_CPU_SET=12-14 SIGNOFF_CPUS=3
	$(MAKE) --no-print-directory -j3 layout-signoff own-checks ci-levels-rtl SIGNOFF_CPU_SET=12-14 SIGNOFF_CPUS=3

ci-rtl: model-test cases-check bench

ci-layout: check-place-selftest check-place early final

# the models are measured before the hand-off counts as built
handoff: $(B)/handoff/manifest.txt liberty-match

# The derivative's hand-off: each level's views from its own flow, then the top's
# gathered in build/handoff_dual, read back and its models measured.
.PHONY: handoff-dual
handoff-dual:
	$(ENGINE_FLOW) final
	$(ENGINE_FLOW) views
	$(DUAL_FLOW) final
	$(DUAL_FLOW) views
	$(MAKE) --no-print-directory handoff-dual-readback
	$(call listed,liberty-match-dual,liberty-match-dual)

# The derivative's levels, each in a build folder of its own: the engine, then
# the top of two engines, which reads the engine's views.
LEVEL_FLOW = $(MAKE) --no-print-directory -f $(ROOT)/flow/flow.mk ROOT=$(ROOT)
ENGINE_FLOW = $(LEVEL_FLOW) LEVEL=tic_engine FLOW_BUILD=$(B)/tic_engine
DUAL_FLOW   = $(LEVEL_FLOW) LEVEL=clinker_tic_dual FLOW_BUILD=$(B)/clinker_tic_dual ENGINE_BUILD=$(B)/tic_engine

.PHONY: engine-% dual-%
engine-%:
	$(ENGINE_FLOW) $*
dual-%:
	$(DUAL_FLOW) $*

# the levels in CI: the engine, then the top, through routing and views on their
# own CPUs, each placed level before the command's early checks, then their own
# checks; their bench, coverage and mutants once the flows are done
LEVEL_CPUS ?= 6-11
level_signoff = taskset -c $(2) signoff run signoff/$(1).toml
LEVEL_CHECKS = check-place-levels-selftest scan-shift-dual scan-shift-dual-selftest \
               scan-functional-dual xprop-dual xprop-dual-selftest
LEVEL_LISTED = check-place-levels equiv-levels flat-timing levels-sram-lead levels-hold-buffers views-match \
               tic_engine-correlation clinker_tic_dual-correlation

.PHONY: ci-levels ci-levels-rtl levels-early levels-own-checks levels-signoff

ci-levels:
	$(ENGINE_FLOW) FLOW_CPUS=$(LEVEL_CPUS) final
	$(ENGINE_FLOW) FLOW_CPUS=$(LEVEL_CPUS) views
	$(DUAL_FLOW) FLOW_CPUS=$(LEVEL_CPUS) final
	$(DUAL_FLOW) FLOW_CPUS=$(LEVEL_CPUS) views
	$(MAKE) --no-print-directory levels-early levels-own-checks FLOW_CPUS=$(LEVEL_CPUS)

levels-early:
	$(call level_signoff,tic_engine,$(FLOW_CPUS)) --early $(B)/tic_engine/place/tic_engine.def --out $(B)/signoff/early_tic_engine -j 6
	$(call level_signoff,clinker_tic_dual,$(FLOW_CPUS)) --early $(B)/clinker_tic_dual/place/clinker_tic_dual.def --out $(B)/signoff/early_clinker_tic_dual -j 6

LEVEL_SELFTESTS = flat-timing-selftest flat-timing-inputs-selftest scan-shift-dual-inputs-selftest \
                  scan-functional-dual-selftest levels-sram-lead-selftest levels-hold-buffers-selftest \
                  equiv-levels-selftest views-match-selftest liberty-match-dual-selftest

levels-own-checks:
	$(MAKE) -j1 --no-print-directory $(LEVEL_CHECKS) $(LEVEL_SELFTESTS)
	@for check in $(LEVEL_LISTED); do $(call listed,$$check,-j1 $$check) || exit 1; done

ci-levels-rtl:
	$(call level_signoff,clinker_tic_dual,$(LEVEL_CPUS)) --only $(CI_CHECKS) --out $(B)/signoff/bench_clinker_tic_dual -j 6
	$(call level_signoff,tic_engine,$(LEVEL_CPUS)) --only $(CI_CHECKS) --out $(B)/signoff/bench_tic_engine -j 6

# Every level, one whole sign-off at a time: the flat block, the engine, then the
# top, whose levels check reads the engine's run. SIGNOFF_FLAGS may add --record
# or --release.
signoff: final views own-checks levels-signoff
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(B)/signoff/clinker_tic -j $(SIGNOFF_CPUS)

levels-signoff:
	$(ENGINE_FLOW) final
	$(ENGINE_FLOW) views
	$(DUAL_FLOW) final
	$(DUAL_FLOW) views
	$(MAKE) --no-print-directory levels-own-checks
	$(call level_signoff,tic_engine,$(SIGNOFF_CPU_SET)) $(SIGNOFF_FLAGS) --out $(B)/signoff/tic_engine -j $(SIGNOFF_CPUS)
	$(call level_signoff,clinker_tic_dual,$(SIGNOFF_CPU_SET)) $(SIGNOFF_FLAGS) --out $(B)/signoff/clinker_tic_dual -j $(SIGNOFF_CPUS)
	$(MAKE) --no-print-directory levels-ir-selftest
	$(call listed,levels-ir,levels-ir)
