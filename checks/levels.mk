# Own checks of clinker_tic_dual across its levels: the engine, hardened once, and
# the top, which places it twice. This file reads the skew bar of checks/checks.mk,
# so the Makefile includes it after that one.
LEVEL_TOP   := clinker_tic_dual
LEVEL_BLOCK := tic_engine
DUAL_BUILD  ?= $(ROOT)/build/clinker_tic_dual
LEVELS      := $(C)/levels

# an engine clock pin leads the top's registers by the engine's insertion, within this (ns)
BLOCK_LEAD_TOLERANCE ?= 0.1

.PHONY: flat-timing flat-timing-selftest flat-timing-inputs-selftest levels-hold-buffers levels-hold-buffers-selftest \
        levels-sram-lead levels-sram-lead-selftest

# the engine as the top's build recorded it (flow/levels.mk)
ENGINE_RECORD ?= $(DUAL_BUILD)/final/engine_inputs.txt

# $(call engine_compare,NAME[=PATH]...,RECORD): the engine's files that a check
# reads, named under the engine's build folder, against the top's record
engine_compare = python3 $(ROOT)/flow/engine_inputs.py compare $(or $(2),$(ENGINE_RECORD)) --root $(ENGINE_BUILD) $(1)

# $(call inputs_must_fail,NAME[=PATH]...,RECORD,LOG,WHAT,FAIL LINE): the comparison
# must fail with that line and no other
define inputs_must_fail
	@if $(call engine_compare,$(1),$(2)) > $(3) 2>&1; then cat $(3); echo "selftest: the comparison passed the $(4)"; exit 1; \
	elif grep -q "^engine_inputs: $(5)" $(3) && test "$$(grep -c '^engine_inputs: FAIL' $(3))" = 1; then \
	  grep "FAIL" $(3); echo "selftest: the comparison failed the $(4), as it must"; \
	else cat $(3); echo "selftest: the comparison failed the $(4) for another reason"; exit 1; fi
endef

# $(call resized_copy,NETLIST,COPY): the netlist with its first sg13g2_buf_1 made an sg13g2_buf_2
resized_copy = sed '0,/ sg13g2_buf_1 /s// sg13g2_buf_2 /' $(1) > $(2) && ! cmp -s $(1) $(2) \
	  || { echo "selftest: no buffer resized in $(2)"; exit 1; }

# flat timing
# Each level's routed netlist, the engine's once, linked under the top from
# Liberty alone. The top's SPEF is read, then the engine's at each instance.
FLAT          := $(LEVELS)/flat_timing
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast
FLAT_SESSIONS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))
FLAT_NETLISTS  = $(ENGINE_BUILD)/final/$(LEVEL_BLOCK).v $(DUAL_BUILD)/final/$(LEVEL_TOP).v
FLAT_ENGINE    = final/$(LEVEL_BLOCK).v $(foreach c,$(FLAT_CORNERS),views/$(LEVEL_BLOCK)_$(c).spef)
FLAT_PATHS    ?= 5
# engine pins whose worst setup and hold paths the report lists at both instances:
# start and rst_n also enable the stores' clock gate at the engine's clock root
FLAT_THROUGH  ?= start rst_n
# wall seconds of one session, after which it counts as not finished
FLAT_BUDGET_S ?= 1200
# Loaded drivers that lack parasitics, in whole or in part, and still pass.
FLAT_UNANNOTATED ?= 5

# the corner's cells and SRAMs of both levels, without the engine's own model
flat_libs = $(filter-out $(ENGINE_BUILD)/%,$(LIBS_$(1)))
flat_inputs = $(FLAT_NETLISTS) $(foreach c,$(FLAT_CORNERS),$(DUAL_BUILD)/views/$(LEVEL_TOP)_$(c).spef $(subst %,$(c),$(1))) \
              $(foreach m,$(FLAT_MODES),$(ROOT)/constraints/$(LEVEL_TOP)_$(m).sdc)

# $(call flat_run,FOLDER,BLOCK SPEF with % for the corner): one session a mode and
# corner, then the judge, whose exit status goes to FOLDER/status
define flat_run
	rm -rf $(1) && mkdir -p $(1)
	@for session in $(FLAT_SESSIONS); do mode=$${session%_*}; corner=$${session#*_}; \
	  case $$corner in slow) libs="$(call flat_libs,slow)";; fast) libs="$(call flat_libs,fast)";; esac; \
	  echo "flat timing: $$mode mode at $$corner"; \
	  env -u CLINKER_STAGE LIBS="$$libs" NETLISTS="$(FLAT_NETLISTS)" TOP=$(LEVEL_TOP) BLOCK=$(LEVEL_BLOCK) \
	    TOP_SPEF=$(DUAL_BUILD)/views/$(LEVEL_TOP)_$$corner.spef BLOCK_SPEF=$(subst %,$$corner,$(2)) \
	    SDC=$(ROOT)/constraints/$(LEVEL_TOP)_$$mode.sdc MODE=$$mode CORNER=$$corner PATHS=$(FLAT_PATHS) SPREAD_CLOCK=clk THROUGH="$(FLAT_THROUGH)" \
	    OUT=$(1)/$$session.tsv timeout $(FLAT_BUDGET_S) $(PNR_CMD) $(CHECKS)/flat_timing.tcl > $(1)/$$session.log 2>&1 || tail -3 $(1)/$$session.log; \
	done
	python3 $(CHECKS)/levels.py timing --top $(LEVEL_TOP) \
	  $(foreach s,$(FLAT_SESSIONS),--session $(subst _,:,$(s)):$(1)/$(s).tsv) $(foreach f,$(call flat_inputs,$(2)),--input $(f)) \
	  --skew-limit $(TARGET_SKEW_clk) --unannotated-limit $(FLAT_UNANNOTATED) --through $(FLAT_THROUGH) --out $(1)/flat_timing.rpt > $(1)/judge.log 2>&1; \
	  echo $$? > $(1)/status; tail -1 $(1)/judge.log
endef

# The engine's netlist and parasitics are compared with the top's record before the
# sessions and again after them, because the engine may be rebuilt while they run.
flat-timing:
	$(call engine_compare,$(FLAT_ENGINE))
	$(call flat_run,$(FLAT),$(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_%.spef)
	@grep -v "^PASS" $(FLAT)/flat_timing.rpt
	$(call engine_compare,$(FLAT_ENGINE))
	@test "$$(cat $(FLAT)/status)" = 0

# The comparison must pass the engine's files as they stand, and fail an engine
# netlist with one buffer resized, the typical parasitics in place of the slow ones
# and a missing record, each on its own file.
FLAT_INPUTS_BAD := $(LEVELS)/inputs_selftest

flat-timing-inputs-selftest:
	$(call engine_compare,$(FLAT_ENGINE))
	@mkdir -p $(FLAT_INPUTS_BAD)
	$(call resized_copy,$(ENGINE_BUILD)/final/$(LEVEL_BLOCK).v,$(FLAT_INPUTS_BAD)/$(LEVEL_BLOCK).v)
	$(call inputs_must_fail,$(filter-out final/%,$(FLAT_ENGINE)) final/$(LEVEL_BLOCK).v=$(FLAT_INPUTS_BAD)/$(LEVEL_BLOCK).v,,\
	  $(FLAT_INPUTS_BAD)/resized.log,resized engine netlist,FAIL final/$(LEVEL_BLOCK).v differs)
	$(call inputs_must_fail,$(filter-out %_slow.spef,$(FLAT_ENGINE)) views/$(LEVEL_BLOCK)_slow.spef=$(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_typ.spef,,\
	  $(FLAT_INPUTS_BAD)/typical.log,typical parasitics at slow,FAIL views/$(LEVEL_BLOCK)_slow.spef differs)
	$(call inputs_must_fail,$(FLAT_ENGINE),$(FLAT_INPUTS_BAD)/no_record.txt,$(FLAT_INPUTS_BAD)/no_record.log,missing record,FAIL no record)

# The check must fail the engine's SPEF with every capacitance ten times its own,
# on timing rather than on a session that did not finish, and with a worse setup
# slack than the real input's, whose own verdict is printed beside it.
FLAT_TENFOLD := $(LEVELS)/tenfold
flat_figure = $$(sed -n 's/^$(2) //p' $(1)/flat_timing.rpt)

flat-timing-selftest:
	$(call flat_run,$(FLAT),$(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_%.spef)
	@mkdir -p $(FLAT_TENFOLD)
	for corner in $(FLAT_CORNERS); do \
	  python3 $(ROOT)/flow/scale_spef.py $(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_$$corner.spef $(FLAT_TENFOLD)/$(LEVEL_BLOCK)_$$corner.spef 10 || exit 1; done
	$(call flat_run,$(FLAT_TENFOLD)/run,$(FLAT_TENFOLD)/$(LEVEL_BLOCK)_%.spef)
	@real=$(call flat_figure,$(FLAT),setup_func_slow); bad=$(call flat_figure,$(FLAT_TENFOLD)/run,setup_func_slow); \
	  echo "selftest: worst setup slack at slow, func: $${real:-none} ns as built, $${bad:-none} ns with tenfold engine capacitance"; \
	  echo "selftest: spread at slow, func: $(call flat_figure,$(FLAT),spread_func_slow) ns as built," \
	       "$(call flat_figure,$(FLAT_TENFOLD)/run,spread_func_slow) ns with tenfold engine capacitance"; \
	  echo "selftest: as built, $$(tail -1 $(FLAT)/flat_timing.rpt)"; \
	  if test "$$(cat $(FLAT_TENFOLD)/run/status)" = 0; then echo "selftest: the check passed tenfold capacitance"; exit 1; \
	  elif grep -q "^FAIL \(run\|parasitics\|inputs\)" $(FLAT_TENFOLD)/run/flat_timing.rpt; then \
	    grep "^FAIL \(run\|parasitics\|inputs\)" $(FLAT_TENFOLD)/run/flat_timing.rpt; echo "selftest: the tenfold run did not finish or read its input"; exit 1; \
	  elif test -z "$$real" || test -z "$$bad" || ! awk "BEGIN { exit !($$bad < $$real) }"; then \
	    echo "selftest: the tenfold run's setup slack is not below the real one's"; exit 1; \
	  else grep "^FAIL \(setup\|spread\)" $(FLAT_TENFOLD)/run/flat_timing.rpt; \
	    echo "selftest: the check failed tenfold engine capacitance, as it must"; fi
	@# and it must fail a session that has no path through one of the named pins
	rm -rf $(FLAT_TENFOLD)/through && mkdir -p $(FLAT_TENFOLD)/through
	for s in $(FLAT_SESSIONS); do cp $(FLAT)/$$s.tsv $(FLAT_TENFOLD)/through/; done
	awk -F'\t' -v OFS='\t' '$$1 == "through" && !done { print $$1, $$2, $$3, "none"; done = 1; next } { print }' \
	  $(FLAT)/func_slow.tsv > $(FLAT_TENFOLD)/through/func_slow.tsv
	@if cmp -s $(FLAT)/func_slow.tsv $(FLAT_TENFOLD)/through/func_slow.tsv; then echo "selftest: no through line to remove"; exit 1; fi
	@if python3 $(CHECKS)/levels.py timing --top $(LEVEL_TOP) \
	    $(foreach s,$(FLAT_SESSIONS),--session $(subst _,:,$(s)):$(FLAT_TENFOLD)/through/$(s).tsv) \
	    $(foreach f,$(call flat_inputs,$(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_%.spef),--input $(f)) \
	    --skew-limit $(TARGET_SKEW_clk) --unannotated-limit $(FLAT_UNANNOTATED) --through $(FLAT_THROUGH) \
	    --out $(FLAT_TENFOLD)/through/flat_timing.rpt > $(FLAT_TENFOLD)/through/judge.log 2>&1; then \
	  echo "selftest: the check passed a session without a path through a named pin"; exit 1; fi
	@grep "^FAIL through" $(FLAT_TENFOLD)/through/flat_timing.rpt || { echo "selftest: it failed on something else"; exit 1; }
	@echo "selftest: the check failed a session without a path through a named pin, as it must"

# hold-buffer share of each level's standard-cell area, counted as checks/targets.py counts it
hold_level = $(1):$(2)/final/$(1).def:$(2)/tech/hold_cells.txt

levels-hold-buffers:
	@mkdir -p $(LEVELS)
	python3 $(CHECKS)/levels.py hold-buffers --level $(call hold_level,$(LEVEL_BLOCK),$(ENGINE_BUILD)) \
	  --level $(call hold_level,$(LEVEL_TOP),$(DUAL_BUILD)) --out $(LEVELS)/hold_buffers.rpt

# The check must fail an engine whose single-strength buffers are all delay cells.
levels-hold-buffers-selftest:
	@mkdir -p $(LEVELS)/selftest
	sed 's/^\(    - [^ ]* \)sg13g2_buf_1 /\1sg13g2_dlygate4sd3_1 /' $(ENGINE_BUILD)/final/$(LEVEL_BLOCK).def > $(LEVELS)/selftest/delayed.def
	@if cmp -s $(ENGINE_BUILD)/final/$(LEVEL_BLOCK).def $(LEVELS)/selftest/delayed.def; then echo "selftest: no buffer changed"; exit 1; fi
	@if python3 $(CHECKS)/levels.py hold-buffers --level $(LEVEL_BLOCK):$(LEVELS)/selftest/delayed.def:$(ENGINE_BUILD)/tech/hold_cells.txt \
	     --out $(LEVELS)/selftest/hold_buffers.rpt > /dev/null; then echo "selftest: the check passed the delayed engine"; exit 1; \
	elif grep "^FAIL hold_buffers  $(LEVEL_BLOCK):" $(LEVELS)/selftest/hold_buffers.rpt; then \
	  echo "selftest: the check failed the delayed engine, as it must"; \
	else echo "selftest: the delayed engine was not seen"; exit 1; fi

# SRAM clock leads of each level, and at the top each engine's clock pin
lead_level = $(1):$(2)/final/sram_lead.txt:$(2)/final/$(1).v

# $(call lead_judge,ENGINE LEADS,TOP LEADS,REPORT)
lead_judge = python3 $(CHECKS)/levels.py sram-lead --level $(LEVEL_BLOCK):$(1):$(ENGINE_BUILD)/final/$(LEVEL_BLOCK).v \
	  --level $(LEVEL_TOP):$(2):$(DUAL_BUILD)/final/$(LEVEL_TOP).v --block $(LEVEL_BLOCK) \
	  --insertion $(ENGINE_BUILD)/final/clock_insertion.txt --tolerance $(BLOCK_LEAD_TOLERANCE) --out $(3)

levels-sram-lead:
	@mkdir -p $(LEVELS)
	$(call lead_judge,$(ENGINE_BUILD)/final/sram_lead.txt,$(DUAL_BUILD)/final/sram_lead.txt,$(LEVELS)/sram_lead.rpt)

# The check must fail the engine's first SRAM pin with a lead of 1.05 ns, and the
# top's u_engine0 clock pin with a lead 0.2 ns over the engine's insertion.
levels-sram-lead-selftest:
	@mkdir -p $(LEVELS)/selftest
	awk 'NR == 2 { sub(/lead +[0-9.]+/, "lead  1.050") } { print }' $(ENGINE_BUILD)/final/sram_lead.txt > $(LEVELS)/selftest/engine_lead.txt
	awk -v insertion=$$(cat $(ENGINE_BUILD)/final/clock_insertion.txt) \
	  '$$1 ~ /^u_engine0\// { sub(/lead +[0-9.]+/, sprintf("lead %6.3f", insertion + 0.2)) } { print }' \
	  $(DUAL_BUILD)/final/sram_lead.txt > $(LEVELS)/selftest/top_lead.txt
	@if cmp -s $(ENGINE_BUILD)/final/sram_lead.txt $(LEVELS)/selftest/engine_lead.txt || \
	    cmp -s $(DUAL_BUILD)/final/sram_lead.txt $(LEVELS)/selftest/top_lead.txt; then echo "selftest: a lead was not changed"; exit 1; fi
	@pin=$$(awk 'NR == 2 { print $$1 }' $(LEVELS)/selftest/engine_lead.txt); \
	if $(call lead_judge,$(LEVELS)/selftest/engine_lead.txt,$(LEVELS)/selftest/top_lead.txt,$(LEVELS)/selftest/sram_lead.rpt) > /dev/null; then \
	  echo "selftest: the check passed the changed leads"; exit 1; \
	elif grep "^FAIL sram_lead     $(LEVEL_BLOCK): $$pin " $(LEVELS)/selftest/sram_lead.rpt && \
	     grep "^FAIL block_lead    $(LEVEL_TOP): u_engine0/" $(LEVELS)/selftest/sram_lead.rpt; then \
	  echo "selftest: the check failed both changed leads, as it must"; \
	else echo "selftest: a changed lead was not seen"; grep "^FAIL" $(LEVELS)/selftest/sram_lead.rpt; exit 1; fi

# the engine's Liberty views against flat timing, pin by pin
VIEWS_MATCH           := $(LEVELS)/views_match
# largest difference of slack (ns) between the two sessions at any engine pin
VIEWS_MATCH_TOLERANCE ?= 0.005
VIEWS_MATCH_MODES     := func shift
VIEWS_MATCH_CORNERS   := slow fast typ
VIEWS_MATCH_SESSIONS  := $(foreach m,$(VIEWS_MATCH_MODES),$(foreach c,$(VIEWS_MATCH_CORNERS),$(m)_$(c)))
# the engine's pins that each instance ties to its own value, free in its views
VIEWS_MATCH_FREE      ?= engine_id
VIEWS_MATCH_FILES      = $(foreach s,$(VIEWS_MATCH_SESSIONS),$(VIEWS_MATCH)/views_$(s).tsv $(VIEWS_MATCH)/flat_$(s).tsv \
                         $(VIEWS_MATCH)/freed_$(s).tsv)
VIEWS_MATCH_ENGINE     = final/$(LEVEL_BLOCK).v $(foreach c,$(VIEWS_MATCH_CORNERS),views/$(LEVEL_BLOCK)_$(c).lib views/$(LEVEL_BLOCK)_$(c).spef)

.PHONY: views-match views-match-selftest

# $(call views_session,SIDE,MODE,CORNER,LIBS,NETLISTS,FOLDER)
define views_session
	env -u CLINKER_STAGE SIDE=$(1) MODE=$(2) CORNER=$(3) LIBS="$(4)" NETLISTS="$(5)" TOP=$(LEVEL_TOP) BLOCK=$(LEVEL_BLOCK) \
	  FREE_PINS="$(VIEWS_MATCH_FREE)" \
	  TOP_SPEF=$(DUAL_BUILD)/views/$(LEVEL_TOP)_$(3).spef BLOCK_SPEF=$(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_$(3).spef \
	  SDC=$(ROOT)/constraints/$(LEVEL_TOP)_$(2).sdc OUT=$(6)/$(1)_$(2)_$(3).tsv \
	  timeout $(FLAT_BUDGET_S) $(PNR_CMD) $(CHECKS)/views_match.tcl > $(6)/$(1)_$(2)_$(3).log 2>&1 || tail -3 $(6)/$(1)_$(2)_$(3).log
endef

# $(call views_judge,FOLDER,SESSIONS[,freed]): with the third, each session also against flat timing with the tied pins free
views_judge = python3 $(CHECKS)/views_match.py judge --tolerance $(VIEWS_MATCH_TOLERANCE) \
	  $(foreach s,$(2),--session $(subst _,:,$(s)):$(1)/views_$(s).tsv:$(1)/flat_$(s).tsv$(if $(3),:$(1)/freed_$(s).tsv)) \
	  --out $(1)/views_match.rpt

# one target a session file, MODE_CORNER in the stem; a session that fails leaves
# its file missing or unfinished for the judge
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_MATCH)/views_%.tsv:
	$(call views_session,views,$(call views_mode,$*),$(call views_corner,$*),$(call flat_libs,$(call views_corner,$*)) \
	  $(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_$(call views_corner,$*).lib,$(DUAL_BUILD)/final/$(LEVEL_TOP).v,$(VIEWS_MATCH))

$(VIEWS_MATCH)/flat_%.tsv:
	$(call views_session,flat,$(call views_mode,$*),$(call views_corner,$*),$(call flat_libs,$(call views_corner,$*)),$(FLAT_NETLISTS),$(VIEWS_MATCH))

$(VIEWS_MATCH)/freed_%.tsv:
	$(call views_session,freed,$(call views_mode,$*),$(call views_corner,$*),$(call flat_libs,$(call views_corner,$*)),$(FLAT_NETLISTS),$(VIEWS_MATCH))

# The sessions run in a make of their own, as many at a time as -j allows. In the
# shift mode the views side still holds the engine's functional views.
views-match:
	$(call engine_compare,$(VIEWS_MATCH_ENGINE))
	rm -rf $(VIEWS_MATCH) && mkdir -p $(VIEWS_MATCH)
	$(MAKE) --no-print-directory $(VIEWS_MATCH_FILES)
	$(call engine_compare,$(VIEWS_MATCH_ENGINE))
	$(call views_judge,$(VIEWS_MATCH),$(VIEWS_MATCH_SESSIONS),freed)

# The slow view with 20 ps more hold on one input must fail that pin at both
# engines in the functional mode.
VIEWS_MATCH_BAD_PIN := load_valid
# The slow view with 20 ps more delay on the pin that engine_id selects must fail
# it at u_engine0 too, whose flat timing it then no longer meets with the pin free.
VIEWS_MATCH_TIED_PIN := ob_data[18]
views-match-selftest:
	rm -rf $(VIEWS_MATCH)/selftest && mkdir -p $(VIEWS_MATCH)/selftest/tied
	$(call views_session,flat,func,slow,$(call flat_libs,slow),$(FLAT_NETLISTS),$(VIEWS_MATCH)/selftest)
	$(call views_session,freed,func,slow,$(call flat_libs,slow),$(FLAT_NETLISTS),$(VIEWS_MATCH)/selftest)
	cp $(VIEWS_MATCH)/selftest/flat_func_slow.tsv $(VIEWS_MATCH)/selftest/freed_func_slow.tsv $(VIEWS_MATCH)/selftest/tied/
	python3 $(CHECKS)/views_match.py shift $(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_slow.lib '$(VIEWS_MATCH_BAD_PIN)' hold_rising 0.020 \
	  $(VIEWS_MATCH)/selftest/$(LEVEL_BLOCK)_slow.lib
	python3 $(CHECKS)/views_match.py shift $(ENGINE_BUILD)/views/$(LEVEL_BLOCK)_slow.lib '$(VIEWS_MATCH_TIED_PIN)' rising_edge 0.020 \
	  $(VIEWS_MATCH)/selftest/tied/$(LEVEL_BLOCK)_slow.lib
	$(call views_session,views,func,slow,$(call flat_libs,slow) $(VIEWS_MATCH)/selftest/$(LEVEL_BLOCK)_slow.lib,$(DUAL_BUILD)/final/$(LEVEL_TOP).v,$(VIEWS_MATCH)/selftest)
	$(call views_session,views,func,slow,$(call flat_libs,slow) $(VIEWS_MATCH)/selftest/tied/$(LEVEL_BLOCK)_slow.lib,$(DUAL_BUILD)/final/$(LEVEL_TOP).v,$(VIEWS_MATCH)/selftest/tied)
	@if $(call views_judge,$(VIEWS_MATCH)/selftest,func_slow,freed) > /dev/null; then echo "selftest: the check passed the changed arc"; exit 1; \
	elif test "$$(grep -c '^FAIL func slow hold u_engine[01]/$(VIEWS_MATCH_BAD_PIN):' $(VIEWS_MATCH)/selftest/views_match.rpt)" = 2; then \
	  grep '^FAIL func slow hold u_engine[01]/$(VIEWS_MATCH_BAD_PIN):' $(VIEWS_MATCH)/selftest/views_match.rpt; \
	  echo "selftest: the check failed the changed arc at both engines, as it must"; \
	else echo "selftest: the changed arc was not seen"; grep '^FAIL' $(VIEWS_MATCH)/selftest/views_match.rpt; exit 1; fi
	@if $(call views_judge,$(VIEWS_MATCH)/selftest/tied,func_slow,freed) > /dev/null; then echo "selftest: the check passed the changed tied arc"; exit 1; \
	elif grep -F 'FAIL func slow setup u_engine0/$(VIEWS_MATCH_TIED_PIN):' $(VIEWS_MATCH)/selftest/tied/views_match.rpt; then \
	  echo "selftest: the check failed the changed arc at the tied pin, as it must"; \
	else echo "selftest: the changed tied arc was not seen"; grep '^FAIL\|^TIED' $(VIEWS_MATCH)/selftest/tied/views_match.rpt; exit 1; fi

# Each level's correlation of the flow's estimates with its extraction (window,
# wire table and stage margins), run in the level's own build folder and known
# by the level's name in signoff/pending.
.PHONY: tic_engine-correlation clinker_tic_dual-correlation
tic_engine-correlation clinker_tic_dual-correlation: %-correlation:
	$(MAKE) --no-print-directory correlation LEVEL=$* FLOW_BUILD=$(LEVEL_BUILD_$*)
