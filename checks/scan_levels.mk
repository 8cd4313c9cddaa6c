# Scan shift through the 18 chains of clinker_tic_dual, on its top's routed netlist
# with the engine's routed netlist at both instances. This file reads the checks'
# folders, kit models and build folders of checks/checks.mk and the engine's record
# of checks/levels.mk, so the Makefile includes it after those.
SCAN_DUAL        := $(C)/scan_shift_dual
SCAN_DUAL_TOP    := clinker_tic_dual
SCAN_DUAL_BLOCK  := tic_engine
SCAN_DUAL_CHAINS := 18
SCAN_DUAL_CHECKED = $(SCAN_DUAL)/$(SCAN_DUAL_TOP).v $(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v

.PHONY: scan-shift-dual scan-shift-dual-selftest scan-shift-dual-inputs-selftest \
        scan-functional-dual scan-functional-dual-selftest

# $(call dual_trace,TOP NETLIST,ENGINE NETLIST,CHAIN LIST)
dual_trace = $(PIN) python3 $(CHECKS)/trace_chains.py $(1) $(3) --block $(2) --top $(SCAN_DUAL_TOP) --chains $(SCAN_DUAL_CHAINS) \
	  $(foreach l,$(SLOW_LIBS),--liberty $(l))

# The netlists are copied first, because either level may be rebuilt while the
# check runs, and the trace and the simulation must read the same pair.
scan-shift-dual:
	$(call need,$(DUAL_BUILD)/final/$(SCAN_DUAL_TOP).v,routed netlist of the top)
	$(call need,$(ENGINE_BUILD)/final/$(SCAN_DUAL_BLOCK).v,routed netlist of the engine)
	@mkdir -p $(SCAN_DUAL)
	cp $(DUAL_BUILD)/final/$(SCAN_DUAL_TOP).v $(ENGINE_BUILD)/final/$(SCAN_DUAL_BLOCK).v $(SCAN_DUAL)/
	$(call engine_compare,final/$(SCAN_DUAL_BLOCK).v=$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v)
	rm -f $(SCAN_DUAL)/scan_chains.txt
	$(call dual_trace,$(SCAN_DUAL)/$(SCAN_DUAL_TOP).v,$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v,$(SCAN_DUAL)/scan_chains.txt)
	$(PIN) python3 $(CHECKS)/scan_chains.py $(SCAN_DUAL)/scan_chains.txt $(SCAN_DUAL)/scan_chains.svh \
	  --chains $(SCAN_DUAL_CHAINS) --top $(SCAN_DUAL_TOP)
	printf '%s\n' -I$(SCAN_DUAL) $(CHECKS)/scan_shift_tb.sv $(SCAN_DUAL_CHECKED) $(KIT_MODELS) > $(SCAN_DUAL)/files.f
	cd $(SCAN_DUAL) && $(call sim_run,files.f,scan_shift_tb,) > scan_shift.log 2>&1; \
	  status=$$?; grep "^scan_shift:\|^SCAN SHIFT" scan_shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" scan_shift.log || { tail -5 scan_shift.log; exit 1; }

# self-test
SCAN_DUAL_BAD := $(SCAN_DUAL)/selftest
scan_mutant    = $(PIN) python3 $(CHECKS)/scan_mutants.py $(1)

# $(call dual_trace_must_fail,TOP NETLIST,ENGINE NETLIST,WHAT,MESSAGE)
define dual_trace_must_fail
	@if $(call dual_trace,$(1),$(2),$(SCAN_DUAL_BAD)/$(3).chains) > $(SCAN_DUAL_BAD)/$(3).log 2>&1; then \
	  echo "selftest: the trace passed the $(3) netlist"; exit 1; \
	elif grep -q "$(4)" $(SCAN_DUAL_BAD)/$(3).log; then cat $(SCAN_DUAL_BAD)/$(3).log; echo "selftest: the trace failed the $(3) netlist, as it must"; \
	else cat $(SCAN_DUAL_BAD)/$(3).log; echo "selftest: the trace failed the $(3) netlist for another reason"; exit 1; fi
endef

# $(call dual_shift_must_fail,TOP NETLIST,ENGINE NETLIST,WHAT,FAILING CHAINS): the
# simulation must fail exactly those chains, so that a run that stops for another
# reason does not count
define dual_shift_must_fail
	printf '%s\n' -I$(SCAN_DUAL) $(CHECKS)/scan_shift_tb.sv $(1) $(2) $(KIT_MODELS) > $(SCAN_DUAL_BAD)/$(3).f
	@cd $(SCAN_DUAL_BAD) && $(call sim_run,$(3).f,scan_shift_tb,) > $(3).sim.log 2>&1; \
	  failed=$$(sed -n 's/^scan_shift: chain *\([0-9]*\) .*: FAIL.*/\1/p' $(3).sim.log | tr '\n' ' ' | sed 's/ $$//'); \
	  grep "^scan_shift: .*FAIL\|^SCAN SHIFT" $(3).sim.log || tail -5 $(3).sim.log; \
	  if grep -q "^SCAN SHIFT PASS" $(3).sim.log; then echo "selftest: the scan shift passed the $(3) netlist"; exit 1; \
	  elif test "$$failed" != "$(4)"; then echo "selftest: on the $(3) netlist chains $${failed:-none} failed, not $(4)"; exit 1; \
	  else echo "selftest: the scan shift failed the $(3) netlist on chains $(4), as it must"; fi
endef

# The trace must fail an engine whose chain 3 is cut after its 99th flop, a top
# whose chain 16 is cut after its 99th flop, and a top whose link from scan_in[10]
# to scan_in[2] of u_engine1 passes an inverter. The simulation must fail chains
# 5 and 13 alone on an engine whose 500th flop of chain 5 captures its functional
# input, and chains 8 to 15 alone on a top that holds scan_en of u_engine1 low,
# which the trace does not look at.
scan-shift-dual-selftest: scan-shift-dual
	@mkdir -p $(SCAN_DUAL_BAD)
	$(call scan_mutant,$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v $(SCAN_DUAL_BAD)/engine_cut.v \
	  --flop $(SCAN_DUAL)/scan_chains.txt 3 100 --prefix u_engine0/ --tie SCD 1\'b0)
	$(call scan_mutant,$(SCAN_DUAL)/$(SCAN_DUAL_TOP).v $(SCAN_DUAL_BAD)/top_cut.v \
	  --flop $(SCAN_DUAL)/scan_chains.txt 16 100 --tie SCD 1\'b0)
	$(call scan_mutant,$(SCAN_DUAL)/$(SCAN_DUAL_TOP).v $(SCAN_DUAL_BAD)/inverted.v --instance u_engine1 --invert scan_in 2)
	$(call dual_trace_must_fail,$(SCAN_DUAL)/$(SCAN_DUAL_TOP).v,$(SCAN_DUAL_BAD)/engine_cut.v,engine_cut,chain 3 stops after flop 99 )
	$(call dual_trace_must_fail,$(SCAN_DUAL_BAD)/top_cut.v,$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v,top_cut,chain 16 stops after flop 99 )
	$(call dual_trace_must_fail,$(SCAN_DUAL_BAD)/inverted.v,$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v,inverted,chain 10 inverts its data)
	$(call scan_mutant,$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v $(SCAN_DUAL_BAD)/engine_capture.v \
	  --flop $(SCAN_DUAL)/scan_chains.txt 5 500 --prefix u_engine0/ --tie SCE 1\'b0)
	$(call scan_mutant,$(SCAN_DUAL)/$(SCAN_DUAL_TOP).v $(SCAN_DUAL_BAD)/engine1_held.v --instance u_engine1 --tie scan_en 1\'b0)
	$(call dual_shift_must_fail,$(SCAN_DUAL)/$(SCAN_DUAL_TOP).v,$(SCAN_DUAL_BAD)/engine_capture.v,engine_capture,5 13)
	$(call dual_shift_must_fail,$(SCAN_DUAL_BAD)/engine1_held.v,$(SCAN_DUAL)/$(SCAN_DUAL_BLOCK).v,engine1_held,8 9 10 11 12 13 14 15)

# The comparison must pass the engine's netlist as it stands, and fail a copy with
# one buffer resized and a missing record.
scan-shift-dual-inputs-selftest:
	$(call engine_compare,final/$(SCAN_DUAL_BLOCK).v)
	@mkdir -p $(SCAN_DUAL_BAD)
	$(call resized_copy,$(ENGINE_BUILD)/final/$(SCAN_DUAL_BLOCK).v,$(SCAN_DUAL_BAD)/resized.v)
	$(call inputs_must_fail,final/$(SCAN_DUAL_BLOCK).v=$(SCAN_DUAL_BAD)/resized.v,,\
	  $(SCAN_DUAL_BAD)/resized.inputs.log,resized engine netlist,FAIL final/$(SCAN_DUAL_BLOCK).v differs)
	$(call inputs_must_fail,final/$(SCAN_DUAL_BLOCK).v,$(SCAN_DUAL_BAD)/no_record.txt,\
	  $(SCAN_DUAL_BAD)/no_record.log,missing record,FAIL no record)

# Functional mode: with scan_en at 0 each scan_in reaches only its first flop's
# scan input, which that flop then ignores, and each scan_out shows its last flop.
# The functional constraints except the scan ports' setup on this proof.
SCAN_FUNCTIONAL     := $(C)/scan_functional_dual
SCAN_FUNCTIONAL_BAD := $(SCAN_FUNCTIONAL)/selftest

scan-functional-dual:
	$(call need,$(DUAL_BUILD)/final/$(SCAN_DUAL_TOP).v,routed netlist of the top)
	$(call need,$(ENGINE_BUILD)/final/$(SCAN_DUAL_BLOCK).v,routed netlist of the engine)
	@mkdir -p $(SCAN_FUNCTIONAL)
	cp $(DUAL_BUILD)/final/$(SCAN_DUAL_TOP).v $(ENGINE_BUILD)/final/$(SCAN_DUAL_BLOCK).v $(SCAN_FUNCTIONAL)/
	$(call engine_compare,final/$(SCAN_DUAL_BLOCK).v=$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_BLOCK).v)
	rm -f $(SCAN_FUNCTIONAL)/scan_chains.txt $(SCAN_FUNCTIONAL)/functional.rpt
	$(call dual_trace,$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_TOP).v,$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_BLOCK).v,$(SCAN_FUNCTIONAL)/scan_chains.txt) \
	  --functional $(SCAN_FUNCTIONAL)/functional.rpt

# $(call functional_must_fail,TOP NETLIST,ENGINE NETLIST,WHAT,FAILING ITEMS): the
# proof must fail exactly those items (CHAIN:ITEM), so that a trace that stops for
# another reason does not count
define functional_must_fail
	@rm -f $(SCAN_FUNCTIONAL_BAD)/$(3).rpt
	@if $(call dual_trace,$(1),$(2),$(SCAN_FUNCTIONAL_BAD)/$(3).chains) --functional $(SCAN_FUNCTIONAL_BAD)/$(3).rpt \
	  > $(SCAN_FUNCTIONAL_BAD)/$(3).log 2>&1; then \
	  echo "selftest: the functional proof passed the $(3) netlist"; exit 1; fi; \
	failed=$$(sed -n 's/^FAIL chain \([0-9]*\) \([a-z_]*\):.*/\1:\2/p' $(SCAN_FUNCTIONAL_BAD)/$(3).rpt 2>/dev/null | tr '\n' ' ' | sed 's/ $$//'); \
	grep "FAIL" $(SCAN_FUNCTIONAL_BAD)/$(3).log; \
	if test "$$failed" != "$(4)"; then echo "selftest: on the $(3) netlist the proof failed $${failed:-no item}, not $(4)"; exit 1; \
	else echo "selftest: the functional proof failed $(4) on the $(3) netlist, as it must"; fi
endef

# The proof must fail chain 3's scan_in alone on a top where scan_in[3] also
# drives the D pin of chain 16's 100th flop, and chains 3 and 11's scan_en alone
# on an engine whose chain 3 starts on a flop with SCE tied high.
scan-functional-dual-selftest: scan-functional-dual
	@mkdir -p $(SCAN_FUNCTIONAL_BAD)
	$(call scan_mutant,$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_TOP).v $(SCAN_FUNCTIONAL_BAD)/scan_in_to_d.v \
	  --flop $(SCAN_FUNCTIONAL)/scan_chains.txt 16 100 --tie D 'scan_in[3]')
	$(call scan_mutant,$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_BLOCK).v $(SCAN_FUNCTIONAL_BAD)/enable_tied.v \
	  --flop $(SCAN_FUNCTIONAL)/scan_chains.txt 3 1 --prefix u_engine0/ --tie SCE 1\'b1)
	$(call functional_must_fail,$(SCAN_FUNCTIONAL_BAD)/scan_in_to_d.v,$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_BLOCK).v,scan_in_to_d,3:scan_in)
	$(call functional_must_fail,$(SCAN_FUNCTIONAL)/$(SCAN_DUAL_TOP).v,$(SCAN_FUNCTIONAL_BAD)/enable_tied.v,enable_tied,3:scan_en 11:scan_en)
