CHECKS := $(ROOT)/checks
C      := $(B)/checks

# the last stage that left a database, unless named
CHECK_STAGES := place cts grt route eco final
CHECK_STAGE  ?= $(or $(lastword $(foreach s,$(CHECK_STAGES),$(if $(wildcard $(B)/$(s)/$(LEVEL).odb),$(s)))),place)
CHECK_DB     := $(B)/$(CHECK_STAGE)/$(LEVEL).odb
CHECK_DEF    := $(B)/$(CHECK_STAGE)/$(LEVEL).def
ROUTE_STAGE  ?= $(or $(lastword $(foreach s,route final,$(if $(wildcard $(B)/$(s)/$(LEVEL).odb),$(s)))),route)

# the layout is timed with the Liberty that the flow and sign-off read
CHECK_SLOW_LIBS := $(LIBS_slow)
CHECK_FAST_LIBS := $(LIBS_fast)
PHYSICAL_CELLS   = $(TECH_FILL_CELLS) $(TECH_DECAP_CELLS) $(TECH_ANTENNA_CELL) $(TECH_TAP_CELLS)
CHECK_PARAMS     = $(SYNTH_PARAMS)

# clock tree bars by clock (ns, slow corner), as the plan derives them
TARGET_SKEW_clk          ?= 0.235
TARGET_SKEW_fe_clk       ?= 0.29
TARGET_INSERTION_clk     ?= 3.0
TARGET_INSERTION_fe_clk  ?= 3.0
CORRELATION_TOLERANCE    ?= 0.10
# each of the two proofs took under 2 minutes in run Q1
EQUIV_BUDGET_S           ?= 1200

.PHONY: scan-shift xprop targets correlation correlation-tail clock-tree layer-rc-fit equiv \
        scan-shift-selftest xprop-selftest targets-selftest correlation-selftest equiv-selftest

# the kit's simulation models of the SRAMs and cells
KIT_MODELS = $(foreach m,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
               $(PDK_REF)/sg13g2_sram/verilog/$(m).v) \
             $(SIM_LIBRARY) $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call need,FILE,WHAT): stop with a message when an input is missing
need = @test -s $(1) || { echo "checks: no $(2) ($(1))"; exit 1; }

# $(call netlist,DB,OUT,REMOVED_PORTS)
netlist = IN_DB=$(1) OUT_NETLIST=$(2) REMOVE_PORTS="$(3)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
          $(PNR_CMD) $(CHECKS)/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# scan shift through every chain of the last netlist
SHIFT := $(C)/scan_shift
# the chains as traced through the netlist that is simulated
CHECK_CHAINS := $(SHIFT)/scan_chains.txt

# $(call trace_chains,NETLIST,CHAIN LIST)
trace_chains = python3 $(CHECKS)/trace_chains.py $(1) $(2) $(foreach l,$(SLOW_LIBS),--liberty $(l))

scan-shift:
	$(call need,$(CHECK_DB),$(CHECK_STAGE) database)
	@mkdir -p $(SHIFT)
	$(call netlist,$(CHECK_DB),$(SHIFT)/clinker_tic.v,)
	rm -f $(CHECK_CHAINS)
	$(call trace_chains,$(SHIFT)/clinker_tic.v,$(CHECK_CHAINS))
	python3 $(CHECKS)/scan_chains.py $(CHECK_CHAINS) $(SHIFT)/scan_chains.svh
	printf '%s\n' -I$(SHIFT) $(CHECKS)/scan_shift_tb.sv $(SHIFT)/clinker_tic.v $(KIT_MODELS) > $(SHIFT)/files.f
	cd $(SHIFT) && $(call sim_run,files.f,scan_shift_tb,) > scan_shift.log 2>&1; \
	  status=$$?; grep "^scan_shift:\|^SCAN SHIFT" scan_shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" scan_shift.log || { tail -5 scan_shift.log; exit 1; }

# $(call trace_must_fail,NETLIST,WHAT,MESSAGE): the trace must stop on the netlist with MESSAGE
define trace_must_fail
	@if $(call trace_chains,$(1),$(1).chains) > $(1).log 2>&1; then \
	  echo "selftest: the trace passed $(2)"; exit 1; \
	elif grep -q "$(3)" $(1).log; then cat $(1).log; echo "selftest: the trace failed $(2), as it must"; \
	else cat $(1).log; echo "selftest: the trace failed $(2) for another reason"; exit 1; fi
endef

# The trace must fail a netlist in which chain 3 is cut after its 99th flop, and
# one whose scan_out[3] is driven through an inverter. The bench must fail a
# netlist in which one scan flop captures its functional input.
scan-shift-selftest: scan-shift
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  flop = open(sys.argv[2]).read().split('chain 3 ')[1].splitlines()[100].strip(); \
	  at = re.search(r'\s\\\\?' + re.escape(flop) + r'\s*\(', text).start(); end = text.index(');', at); \
	  open(sys.argv[3], 'w').write(text[:at] + re.sub(r'\.SCD\([^)]*\)', \".SCD(1'b0)\", text[at:end], count=1) + text[end:])" \
	  $(SHIFT)/clinker_tic.v $(CHECK_CHAINS) $(SHIFT)/cut.v
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r'sg13g2_buf_(\d+) scan_out_buf_3 (\([^;]*?)\.X\(', r'sg13g2_inv_\1 scan_out_buf_3 \2.Y(', text, count=1); \
	  open(sys.argv[2], 'w').write(text)" $(SHIFT)/clinker_tic.v $(SHIFT)/inverted.v
	@for mutant in cut inverted; do if cmp -s $(SHIFT)/clinker_tic.v $(SHIFT)/$$mutant.v; then echo "selftest: no $$mutant netlist made"; exit 1; fi; done
	$(call trace_must_fail,$(SHIFT)/cut.v,the cut chain,chain 3 stops after flop 99 )
	$(call trace_must_fail,$(SHIFT)/inverted.v,the inverted chain,chain 3 inverts its data)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); at = text.index(' sg13g2_sdfrbpq_1 '); \
	  end = text.index(');', at); open(sys.argv[2], 'w').write(text[:at] + re.sub(r'\.SCE\([^)]*\)', \".SCE(1'b0)\", \
	  text[at:end], count=1) + text[end:])" $(SHIFT)/clinker_tic.v $(SHIFT)/broken.v
	sed 's|$(SHIFT)/clinker_tic.v|$(SHIFT)/broken.v|' $(SHIFT)/files.f > $(SHIFT)/broken.f
	@cd $(SHIFT) && if $(call sim_run,broken.f,scan_shift_tb,) > broken.log 2>&1 && grep -q "^SCAN SHIFT PASS" broken.log; then \
	  echo "selftest: the scan shift passed a broken chain"; exit 1; \
	else grep "FAIL" broken.log | head -3; echo "selftest: the scan shift failed the broken chain, as it must"; fi

# four-state reset check of the RTL
XPROP := $(C)/xprop

# $(call xprop_run,FOLDER,RTL FILES[,PARAMETERS]): the run's exit status goes to FOLDER/status
define xprop_run
	@mkdir -p $(1)
	printf '%s\n' $(CHECKS)/xprop_tb.sv $(2) $(KIT_MODELS) > $(1)/files.f
	cd $(1) && $(call sim_run,files.f,xprop_tb,$(or $(3),$(CHECK_PARAMS))) > xprop.log 2>&1; \
	  status=$$?; grep -q "^XPROP PASS" xprop.log || status=1; echo $$status > status; grep "^xprop:\|^XPROP" xprop.log || tail -5 xprop.log
endef

xprop:
	$(call xprop_run,$(XPROP),$(RTL_FILES))
	@test "$$(cat $(XPROP)/status)" = 0

# The check must fail an RTL whose output last flag has lost its reset.
xprop-selftest:
	@mkdir -p $(XPROP)/selftest/rtl
	cp $(RTL_FILES) $(XPROP)/selftest/rtl/
	sed -i '/^ *m_axis_tlast *<= 1.b0;/d' $(XPROP)/selftest/rtl/tic_tx.v
	@if cmp -s $(filter %/tic_tx.v,$(RTL_FILES)) $(XPROP)/selftest/rtl/tic_tx.v; then echo "selftest: no reset removed"; exit 1; fi
	$(call xprop_run,$(XPROP)/selftest,$(addprefix $(XPROP)/selftest/rtl/,$(notdir $(RTL_FILES))))
	@if test "$$(cat $(XPROP)/selftest/status)" = 0; then echo "selftest: the check passed an output without reset"; exit 1; \
	else echo "selftest: the check failed the output without reset, as it must"; fi

# The same check on clinker_tic_dual, whose second block runs on engine 1.
XPROP_DUAL       := $(C)/xprop_dual
XPROP_DUAL_FILES := $(addprefix $(ROOT)/,$(call json_files,designs/clinker_tic_dual.json))

.PHONY: xprop-dual xprop-dual-selftest
xprop-dual:
	$(call xprop_run,$(XPROP_DUAL),$(XPROP_DUAL_FILES),DUAL=1)
	@test "$$(cat $(XPROP_DUAL)/status)" = 0

# It must fail a top whose engine 1 has lost its reset, which the flat check never sees.
xprop-dual-selftest:
	@mkdir -p $(XPROP_DUAL)/selftest/rtl
	cp $(XPROP_DUAL_FILES) $(XPROP_DUAL)/selftest/rtl/
	sed -i '/u_engine1 (/,/);/s/(core_rst_n)/(1\x27bx)/' $(XPROP_DUAL)/selftest/rtl/clinker_tic_dual.v
	@if cmp -s $(filter %/clinker_tic_dual.v,$(XPROP_DUAL_FILES)) $(XPROP_DUAL)/selftest/rtl/clinker_tic_dual.v; then echo "selftest: no reset removed"; exit 1; fi
	$(call xprop_run,$(XPROP_DUAL)/selftest,$(addprefix $(XPROP_DUAL)/selftest/rtl/,$(notdir $(XPROP_DUAL_FILES))),DUAL=1)
	@if test "$$(cat $(XPROP_DUAL)/selftest/status)" = 0; then echo "selftest: the check passed an engine without reset"; exit 1; \
	else echo "selftest: the check failed the engine without reset, as it must"; fi

# targets of the last layout
TARGETS := $(C)/targets
SPEF_OF  = $(C)/$(1)/$(LEVEL).spef

# Parasitics of a routed layout at the slow corner, as sign-off extracts them: by
# OpenROAD's extractor from the DEF, with flow/flow.mk's rules and capacitance
# scale (in the unit). The router's own extractor reads 2.5% more capacitance.
EXTRACT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

$(C)/%/$(LEVEL).spef: $(B)/%/$(LEVEL).def $(CHECKS)/extract.tcl
	@mkdir -p $(dir $@)
	IN_DEF=$< LEFS="$(EXTRACT_LEFS)" RCX_RULES=$(RCX_RULES) OUT_SPEF=$@.tmp \
	  $(PIN) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(CHECKS)/extract.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	sed -i '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_slow) PF/' $@.tmp
	@grep -q -m1 '^\*C_UNIT $(CAP_SCALE_slow) PF$$' $@.tmp || { echo "checks: no capacitance unit to scale in $@.tmp"; exit 1; }
	@mv $@.tmp $@

CLOCKED = $(filter cts grt route eco final,$(CHECK_STAGE))
ROUTED  = $(filter route eco final,$(CHECK_STAGE))

$(TARGETS)/figures.tsv: $(CHECK_DB) $(if $(ROUTED),$(call SPEF_OF,$(CHECK_STAGE))) $(CHECKS)/targets.tcl $(SDC_FUNC)
	@mkdir -p $(TARGETS)
	env IN_DB=$(CHECK_DB) SLOW_LIBS="$(CHECK_SLOW_LIBS)" FAST_LIBS="$(CHECK_FAST_LIBS)" \
	  SPEF=$(if $(ROUTED),$(call SPEF_OF,$(CHECK_STAGE))) RC=$(B)/tech/layer_rc.tcl SDC=$(SDC_FUNC) OUT=$@.tmp \
	  $(PNR_CMD) $(CHECKS)/targets.tcl > $(TARGETS)/figures.log 2>&1 || { tail -5 $(TARGETS)/figures.log; exit 1; }
	@mv $@.tmp $@

# $(call targets_judge,DEF,REPORT)
targets_judge = python3 $(CHECKS)/targets.py --stage $(CHECK_STAGE) --placed-def $(B)/place/clinker_tic.def --final-def $(1) \
	  --figures $(TARGETS)/figures.tsv --hold-cells $(B)/tech/hold_cells.txt --config $(ROOT)/flow/config.mk \
	  --bar skew_clk=$(TARGET_SKEW_clk) --bar skew_fe_clk=$(TARGET_SKEW_fe_clk) \
	  --bar insertion_clk=$(TARGET_INSERTION_clk) --bar insertion_fe_clk=$(TARGET_INSERTION_fe_clk) --out $(2)

targets: $(if $(CLOCKED),$(TARGETS)/figures.tsv)
	$(call need,$(CHECK_DEF),$(CHECK_STAGE) DEF)
	@mkdir -p $(TARGETS)
	$(call targets_judge,$(CHECK_DEF),$(TARGETS)/targets.rpt)

# The check must fail a layout with one macro moved 20 um north, out of its row.
targets-selftest: $(if $(CLOCKED),$(TARGETS)/figures.tsv)
	$(call need,$(CHECK_DEF),$(CHECK_STAGE) DEF)
	@mkdir -p $(TARGETS)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r'(\n    - u_engine0\.u_llr\.u_mem RM_\S+ \+ \w+ \( -?\d+ )(-?\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 20000), text, count=1); \
	  open(sys.argv[2], 'w').write(text)" $(CHECK_DEF) $(TARGETS)/moved.def
	@if cmp -s $(CHECK_DEF) $(TARGETS)/moved.def; then echo "selftest: no macro moved"; exit 1; fi
	@if $(call targets_judge,$(TARGETS)/moved.def,$(TARGETS)/moved.rpt) > /dev/null; then \
	  echo "selftest: the check passed a moved macro"; exit 1; \
	elif grep "^FAIL macros.*u_engine0.u_llr " $(TARGETS)/moved.rpt; then echo "selftest: the check failed the moved macro, as it must"; \
	else echo "selftest: the moved macro was not seen"; exit 1; fi

# correlation of estimates with extraction
CORRELATION := $(C)/correlation
ROUTE_DB    := $(B)/$(ROUTE_STAGE)/$(LEVEL).odb

# $(call slack,DB,SPEF,CLOCK TREE,OUT)
slack = env IN_DB=$(1) LIBS="$(LAYOUT_SLOW_LIBS)" SPEF=$(2) CLOCK_TREE=$(3) RC=$(B)/tech/layer_rc.tcl \
        CLOCK_ESTIMATE=$(if $(filter 0,$(3)),$(B)/place/clock_estimate.sdc) \
        SDC=$(SDC_FUNC) OUT=$(4) $(PNR_CMD) $(CHECKS)/endpoint_slack.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }

ROUTE_SPEF  := $(call SPEF_OF,$(ROUTE_STAGE))

$(CORRELATION)/place.tsv: $(B)/place/$(LEVEL).odb $(B)/place/clock_estimate.sdc $(CHECKS)/endpoint_slack.tcl $(SDC_FUNC)
	@mkdir -p $(CORRELATION)
	$(call slack,$<,,0,$@)

$(CORRELATION)/cts.tsv: $(B)/cts/$(LEVEL).odb $(CHECKS)/endpoint_slack.tcl $(SDC_FUNC)
	@mkdir -p $(CORRELATION)
	$(call slack,$<,,1,$@)

$(CORRELATION)/route.tsv: $(ROUTE_DB) $(ROUTE_SPEF) $(CHECKS)/endpoint_slack.tcl $(SDC_FUNC)
	@mkdir -p $(CORRELATION)
	$(call slack,$<,$(ROUTE_SPEF),1,$@)

CORRELATION_INPUTS = $(if $(wildcard $(ROUTE_DB)),$(CORRELATION)/route.tsv $(CORRELATION)/place.tsv \
                     $(if $(wildcard $(B)/cts/$(LEVEL).odb),$(CORRELATION)/cts.tsv))

# $(call correlate,LAYER RC TABLE,REPORT[,FITTED TABLE])
correlate = python3 $(CHECKS)/correlation.py --design $(ROOT)/design.json --layer-rc $(1) $(if $(3),--fitted $(3)) \
	  --routed-def $(B)/$(ROUTE_STAGE)/$(LEVEL).def --spef $(ROUTE_SPEF) \
	  --route-slack $(CORRELATION)/route.tsv --place-slack $(CORRELATION)/place.tsv \
	  $(if $(wildcard $(B)/cts/$(LEVEL).odb),--cts-slack $(CORRELATION)/cts.tsv) \
	  --synth-paths $(B)/synth/$(LEVEL).paths.txt --margins $(B)/tech/margins.mk \
	  --fit-factors $(LAYER_RC_FIT) --tolerance $(CORRELATION_TOLERANCE) --out $(2)

correlation: $(CORRELATION_INPUTS)
	$(call need,$(B)/place/$(LEVEL).odb,placed database)
	$(call need,$(ROUTE_DB),routed database)
	$(call correlate,$(B)/tech/layer_rc.tcl,$(CORRELATION)/correlation.rpt)

# The set-up's factors refitted to this extraction, for flow/layer_rc_fit.tsv, or
# a level's own table where its routing is denser than the flat block's.
LAYER_RC_FIT_OUT = $(ROOT)/flow/$(if $(filter clinker_tic,$(LEVEL)),,$(LEVEL)/)layer_rc_fit.tsv
layer-rc-fit: $(CORRELATION_INPUTS)
	$(call need,$(ROUTE_DB),routed database)
	-$(call correlate,$(B)/tech/layer_rc.tcl,$(CORRELATION)/correlation.rpt) > /dev/null
	$(call need,$(CORRELATION)/correlation_layer_rc_fit.tsv,fitted factors)
	@mkdir -p $(dir $(LAYER_RC_FIT_OUT))
	cp $(CORRELATION)/correlation_layer_rc_fit.tsv $(LAYER_RC_FIT_OUT)
	@grep -h "^Metal\|^PASS layer_rc\|^FAIL layer_rc" $(CORRELATION)/correlation.rpt

# the routed layout's clock trees: insertion, skew and the unshared clock delay of
# the worst endpoints' paths, with the fit that the placement's estimate takes
CLOCKS := $(C)/clock
$(CLOCKS)/tree.tsv: $(ROUTE_DB) $(ROUTE_SPEF) $(CHECKS)/clock_tree.tcl $(SDC_FUNC)
	@mkdir -p $(CLOCKS)
	env IN_DB=$(ROUTE_DB) LIBS="$(LAYOUT_SLOW_LIBS)" SPEF=$(ROUTE_SPEF) SDC=$(SDC_FUNC) OUT=$@.tmp \
	  $(PNR_CMD) $(CHECKS)/clock_tree.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@mv $@.tmp $@

clock-tree: $(CLOCKS)/tree.tsv $(CORRELATION_INPUTS)
	$(call need,$(CORRELATION)/route.tsv,routed slack of a correlation run)
	python3 $(CHECKS)/clock_tree.py --tree $< --place $(CORRELATION)/place.tsv --route $(CORRELATION)/route.tsv \
	  --model "$(call config_value,CLOCK_UNSHARED)" --out $(CLOCKS)/clock_tree.rpt

# stage margins from the correlation reports of two layouts: the largest loss of
# either plus the spread between them, stepped down stage by stage
.PHONY: stage-margins
stage-margins:
	$(call need,$(word 1,$(MARGIN_REPORTS)),first correlation report (MARGIN_REPORTS))
	$(call need,$(word 2,$(MARGIN_REPORTS)),second correlation report (MARGIN_REPORTS))
	python3 $(CHECKS)/derive_margins.py $(MARGIN_REPORTS) $(if $(MARGIN_OUT),--out $(MARGIN_OUT))

# the paths behind the window's misses and the largest placement losses, net by net
correlation-tail: $(CORRELATION_INPUTS)
	$(call need,$(CORRELATION)/route.tsv,routed slack of a correlation run)
	python3 $(CHECKS)/tail_nets.py ends --place $(CORRELATION)/place.tsv --cts $(CORRELATION)/cts.tsv \
	  --route $(CORRELATION)/route.tsv --design $(ROOT)/design.json --out $(CORRELATION)/tail_ends.tsv
	env IN_DB=$(ROUTE_DB) LIBS="$(LAYOUT_SLOW_LIBS)" SPEF=$(ROUTE_SPEF) SDC=$(SDC_FUNC) ENDS=$(CORRELATION)/tail_ends.tsv \
	  $(PNR_CMD) $(CHECKS)/tail_paths.tcl > $(CORRELATION)/tail_paths.rpt 2>&1 || { tail -5 $(CORRELATION)/tail_paths.rpt; exit 1; }
	python3 $(CHECKS)/tail_nets.py nets --ends $(CORRELATION)/tail_ends.tsv --paths $(CORRELATION)/tail_paths.rpt \
	  --placed-def $(B)/place/$(LEVEL).def --routed-def $(B)/$(ROUTE_STAGE)/$(LEVEL).def --spef $(ROUTE_SPEF) \
	  --out $(CORRELATION)/tail.rpt

# The check must pass the table fitted to this extraction and fail the same table
# with its Metal3 capacitance 30% low.
correlation-selftest: $(CORRELATION_INPUTS)
	$(call need,$(CORRELATION)/layer_rc_fitted.tcl,fitted table of a correlation run)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r'(-layer Metal3 .*-capacitance )(\S+)', lambda m: m.group(1) + '%g' % (0.7 * float(m.group(2))), text); \
	  open(sys.argv[2], 'w').write(text)" $(CORRELATION)/layer_rc_fitted.tcl $(CORRELATION)/low.tcl
	cp $(CORRELATION)/layer_rc_fitted.tcl $(CORRELATION)/fitted.tcl
	-$(call correlate,$(CORRELATION)/fitted.tcl,$(CORRELATION)/fitted.rpt,$(CORRELATION)/fitted_again.tcl) > /dev/null
	-$(call correlate,$(CORRELATION)/low.tcl,$(CORRELATION)/low.rpt,$(CORRELATION)/low_fitted.tcl) > /dev/null
	@grep -h "^Metal3\|^PASS layer_rc\|^FAIL layer_rc" $(CORRELATION)/fitted.rpt $(CORRELATION)/low.rpt
	@if grep -q "^PASS layer_rc" $(CORRELATION)/fitted.rpt && grep -q "^FAIL layer_rc.*Metal3" $(CORRELATION)/low.rpt; then \
	  echo "selftest: the check passed the fitted table and failed the wrong one, as it must"; \
	else echo "selftest: the check did not tell the fitted table from the wrong one"; exit 1; fi

# Equivalence of the last netlist with the RTL, in two proofs: the synthesized
# netlist against the RTL, which the synthesis stages guide, then the stage's
# netlist against the synthesized one, gate for gate. One proof from the RTL to
# the routed netlist was not repeatable (run Q1).
EQUIV := $(C)/equiv/$(CHECK_STAGE)
EQUIV_SYNTH := $(C)/equiv/synth

# The checker refuses paths through links and inputs in its own folder: it runs in
# the real folder, with every input one folder below.
# $(call quoted,WORDS): a list of the job file
quoted = $(shell printf "'%s', " $(1) | sed 's/, $$//')

# $(call equiv_job,FOLDER,TEMPLATE[,TOP,CLOCKS,LIBS])
equiv_job = sed -e "s|@TOP@|$(or $(3),clinker_tic)|" -e "s|@CLOCKS@|$(call quoted,$(4))|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	  -e "s|@LIBS@|$(call quoted,$(or $(5),$(SLOW_LIBS) $(SRAM_SLOW_LIBS)))|" $(2) > $(1)/job.yaml

# $(call equiv_solve,FOLDER): the checker's exit status goes to FOLDER/status
equiv_solve = cd $$(realpath $(1)) && start=$$(date +%s); timeout $$(( $(EQUIV_BUDGET_S) + 300 )) $(EQUIV_CMD) job.yaml > run.log 2>&1; \
	  status=$$?; echo $$status > status; tail -3 run.log; echo "equiv: $(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"

# $(call equiv_rtl,FOLDER,NETLIST): NETLIST against the RTL
define equiv_rtl
	@mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	$(call equiv_reference,$(1)/in/reference.v,clinker_tic,$(CHECK_PARAMS),$(SLOW_LIBS) $(SRAM_SLOW_LIBS),scan_out,$(RTL_FILES)) \
	  > $(1)/reference.log 2>&1 || { tail -5 $(1)/reference.log; exit 1; }
	rm -rf $(1)/in/stages && cp -r $(B)/synth/stages $(1)/in/stages
	$(call equiv_job,$(1),$(EQUIV_JOB))
	$(call equiv_solve,$(1))
endef

# $(call equiv_gates,FOLDER,NETLIST[,GOLDEN,TEMPLATE]): NETLIST against the synthesized netlist
define equiv_gates
	@mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp $(or $(3),$(EQUIV_SYNTH_NETLIST)) $(1)/in/golden.v
	$(call equiv_job,$(1),$(or $(4),$(EQUIV_GATES_JOB)))
	$(call equiv_solve,$(1))
endef

EQUIV_NETLIST := $(C)/$(CHECK_STAGE)/clinker_tic_noscan.v
EQUIV_SYNTH_NETLIST := $(C)/equiv/synth_noscan.v

# a stage's netlist without the scan outputs, which the RTL ties low
$(C)/%/clinker_tic_noscan.v: $(B)/%/clinker_tic.odb
	@mkdir -p $(dir $@)
	$(call netlist,$<,$@,scan_out*)

$(EQUIV_SYNTH_NETLIST): $(SYNTH_NETLIST) $(CHECKS)/drop_ports.py
	@mkdir -p $(dir $@)
	python3 $(CHECKS)/drop_ports.py $< clinker_tic $@ --port scan_out

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST)
	$(call need,$(B)/synth/stages/hints.lec,synthesis stages for the checker's hints)
	$(call equiv_rtl,$(EQUIV_SYNTH),$(EQUIV_SYNTH_NETLIST))
	@test "$$(cat $(EQUIV_SYNTH)/status)" = 0
	$(call equiv_gates,$(EQUIV),$(EQUIV_NETLIST))
	@test "$$(cat $(EQUIV)/status)" = 0

# Each proof must find a difference (exit 1) in its netlist with one NAND gate
# turned into a NOR; no answer within the budget does not count.
break_gate = python3 -c "import sys; text = open(sys.argv[1]).read(); at = text.index(' sg13g2_nand2_1 '); \
	  open(sys.argv[2], 'w').write(text[:at] + ' sg13g2_nor2_1 ' + text[at + 16:])" $(1) $(2)

equiv-selftest: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST)
	$(call need,$(B)/synth/stages/hints.lec,synthesis stages for the checker's hints)
	@mkdir -p $(EQUIV_SYNTH)/selftest $(EQUIV)/selftest
	$(call break_gate,$(EQUIV_SYNTH_NETLIST),$(EQUIV_SYNTH)/broken.v)
	$(call equiv_rtl,$(EQUIV_SYNTH)/selftest,$(EQUIV_SYNTH)/broken.v)
	$(call break_gate,$(EQUIV_NETLIST),$(EQUIV)/broken.v)
	$(call equiv_gates,$(EQUIV)/selftest,$(EQUIV)/broken.v)
	@if test "$$(cat $(EQUIV_SYNTH)/selftest/status)" = 1 && test "$$(cat $(EQUIV)/selftest/status)" = 1; then \
	  echo "selftest: each proof found its broken gate, as it must"; \
	else echo "selftest: a proof did not find its broken gate (exit $$(cat $(EQUIV_SYNTH)/selftest/status) and $$(cat $(EQUIV)/selftest/status))"; exit 1; fi

# The synthesized netlist against release 1.2's, which the same synthesis makes
# from that commit's RTL in a build folder of its own. The release netlist is the
# golden, and registers are paired by name, which the synthesis keeps.
RELEASE_COMMIT ?= 7b9303d
EQUIV_RELEASE  ?= $(C)/equiv/release
RELEASE_SYNTH  := $(EQUIV_RELEASE)/build/synth/clinker_tic.v
RELEASE_NOSCAN := $(EQUIV_RELEASE)/release_noscan.v

.PHONY: equiv-release equiv-release-selftest

# the flow's own synthesis rule, whose stamp leaves an unchanged netlist alone
$(RELEASE_SYNTH): FORCE
	rm -rf $(EQUIV_RELEASE)/rtl && mkdir -p $(EQUIV_RELEASE)
	git -C $(ROOT) archive $(RELEASE_COMMIT) rtl | tar -x -C $(EQUIV_RELEASE)
	@test -n "$$(ls $(EQUIV_RELEASE)/rtl/*.v)"
	$(MAKE) --no-print-directory -C $(ROOT) FLOW_BUILD=$(EQUIV_RELEASE)/build \
	  RTL_FILES="$$(LC_ALL=C ls $(EQUIV_RELEASE)/rtl/*.v | tr '\n' ' ')" synth
	@echo "equiv: release $$(git -C $(ROOT) rev-parse --short $(RELEASE_COMMIT)) synthesized to $@"

$(RELEASE_NOSCAN): $(RELEASE_SYNTH) $(CHECKS)/drop_ports.py
	python3 $(CHECKS)/drop_ports.py $< clinker_tic $@ --port scan_out

equiv-release: $(EQUIV_SYNTH_NETLIST) $(RELEASE_NOSCAN)
	$(call equiv_gates,$(EQUIV_RELEASE)/proof,$(EQUIV_SYNTH_NETLIST),$(RELEASE_NOSCAN),$(EQUIV_RELEASE_JOB))
	@test "$$(cat $(EQUIV_RELEASE)/proof/status)" = 0

# The proof must find a difference (exit 1) in the present netlist with one NAND
# gate turned into a NOR.
equiv-release-selftest: $(EQUIV_SYNTH_NETLIST) $(RELEASE_NOSCAN)
	@mkdir -p $(EQUIV_RELEASE)/selftest
	$(call break_gate,$(EQUIV_SYNTH_NETLIST),$(EQUIV_RELEASE)/broken.v)
	$(call equiv_gates,$(EQUIV_RELEASE)/selftest,$(EQUIV_RELEASE)/broken.v,$(RELEASE_NOSCAN),$(EQUIV_RELEASE_JOB))
	@if test "$$(cat $(EQUIV_RELEASE)/selftest/status)" = 1; then \
	  echo "selftest: the release proof found the broken gate, as it must"; \
	else echo "selftest: the release proof did not find the broken gate (exit $$(cat $(EQUIV_RELEASE)/selftest/status))"; exit 1; fi

# Equivalence of the two levels of the derivative with their own RTL: the engine
# partition, hardened once, and the top, whose two engines are black boxes of its
# reference, compared at their pins. As for the flat block, the synthesized netlist
# is proved equal to the RTL and the final netlist to the synthesized one, with
# scan_en held at 0 and scan_out off. The second proof pairs the registers by name,
# because without pairs the checker gave no answer on a copy with one gate changed.
ENGINE_BUILD ?= $(B)/tic_engine
DUAL_BUILD   ?= $(B)/clinker_tic_dual
EQUIV_LEVELS ?= $(C)/equiv/levels
LEVEL_BUILD_tic_engine       = $(ENGINE_BUILD)
LEVEL_BUILD_clinker_tic_dual = $(DUAL_BUILD)
EQUIV_BOXES_clinker_tic_dual = tic_engine

# netlists and stages of a level, unless EQUIV_SYNTH_<level>, EQUIV_FINAL_<level> or
# EQUIV_STAGES_<level> names them
level_synth  = $(or $(EQUIV_SYNTH_$(1)),$(LEVEL_BUILD_$(1))/synth/$(1).v)
level_final  = $(or $(EQUIV_FINAL_$(1)),$(LEVEL_BUILD_$(1))/final/$(1).v)
level_stages = $(or $(EQUIV_STAGES_$(1)),$(LEVEL_BUILD_$(1))/synth/stages)

# the level's RTL files and clock ports, from its design file
level_design = $(shell python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  print(' '.join($(2)))" $(ROOT)/designs/$(1).json)
level_files  = $(addprefix $(ROOT)/,$(call level_design,$(1),design['files']))
level_clocks = $(call level_design,$(1),clock['port'] for clock in design['clocks'])

# every SRAM of either level, whatever LEVEL the make names
EQUIV_LEVEL_LIBS = $(SLOW_LIBS) $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
	  RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# $(call level_reference,LEVEL): the level's RTL as the checker's reference, with its black boxes
define level_reference
	$(call need,$(call level_stages,$(1))/hints.lec,synthesis stages of $(1) for the checker's hints)
	@mkdir -p $(EQUIV_LEVELS)/$(1)/reference
	$(call equiv_reference,$(EQUIV_LEVELS)/$(1)/reference/reference.v,$(1),,$(EQUIV_LEVEL_LIBS),scan_out,$(call level_files,$(1)),$(EQUIV_BOXES_$(1))) \
	  > $(EQUIV_LEVELS)/$(1)/reference/reference.log 2>&1 || { tail -5 $(EQUIV_LEVELS)/$(1)/reference/reference.log; exit 1; }
endef

# $(call level_noscan,LEVEL,STAGE): the stage's netlist (synth or final) without scan_out
define level_noscan
	$(call need,$(call level_$(2),$(1)),$(2) netlist of $(1))
	python3 $(CHECKS)/drop_ports.py $(call level_$(2),$(1)) $(1) $(EQUIV_LEVELS)/$(1)/$(2)_noscan.v --port scan_out
endef

# $(call level_proof,FOLDER,LEVEL,NETLIST[,GOLDEN]): NETLIST against the level's
# reference, or register by register against GOLDEN
define level_proof
	@mkdir -p $(1)/in
	cp $(3) $(1)/in/netlist.v
	cp $(EQUIV_LEVELS)/$(2)/reference/reference.v.boxes $(1)/in/reference.v.boxes
	$(if $(4),cp $(4) $(1)/in/golden.v,cp $(EQUIV_LEVELS)/$(2)/reference/reference.v $(1)/in/reference.v)
	$(if $(4),,rm -rf $(1)/in/stages && cp -r $(call level_stages,$(2)) $(1)/in/stages)
	$(call equiv_job,$(1),$(if $(4),$(EQUIV_LEVEL_GATES_JOB),$(EQUIV_LEVEL_JOB)),$(2),$(call level_clocks,$(2)),$(EQUIV_LEVEL_LIBS))
	$(call equiv_solve,$(1))
endef

# $(call level_equiv,LEVEL): the synthesized netlist is proved before the final one is needed
define level_equiv
	$(call level_reference,$(1))
	$(call level_noscan,$(1),synth)
	$(call level_proof,$(EQUIV_LEVELS)/$(1)/synth,$(1),$(EQUIV_LEVELS)/$(1)/synth_noscan.v)
	@test "$$(cat $(EQUIV_LEVELS)/$(1)/synth/status)" = 0
	$(call level_noscan,$(1),final)
	$(call level_proof,$(EQUIV_LEVELS)/$(1)/final,$(1),$(EQUIV_LEVELS)/$(1)/final_noscan.v,$(EQUIV_LEVELS)/$(1)/synth_noscan.v)
	@test "$$(cat $(EQUIV_LEVELS)/$(1)/final/status)" = 0
endef

.PHONY: equiv-levels equiv-engine equiv-dual equiv-levels-selftest equiv-engine-selftest equiv-dual-selftest

equiv-levels: equiv-engine equiv-dual

equiv-engine:
	$(call level_equiv,tic_engine)

equiv-dual:
	$(call level_equiv,clinker_tic_dual)

# $(call level_selftest,LEVEL,BREAK SYNTH,BREAK FINAL): each proof on its bad netlist must end in exit 1
define level_selftest
	$(call level_reference,$(1))
	$(call level_noscan,$(1),synth)
	$(call $(2),$(EQUIV_LEVELS)/$(1)/synth_noscan.v,$(EQUIV_LEVELS)/$(1)/synth_broken.v)
	$(call level_proof,$(EQUIV_LEVELS)/$(1)/selftest_synth,$(1),$(EQUIV_LEVELS)/$(1)/synth_broken.v)
	$(call level_noscan,$(1),final)
	$(call $(3),$(EQUIV_LEVELS)/$(1)/final_noscan.v,$(EQUIV_LEVELS)/$(1)/final_broken.v)
	$(call level_proof,$(EQUIV_LEVELS)/$(1)/selftest_final,$(1),$(EQUIV_LEVELS)/$(1)/final_broken.v,$(EQUIV_LEVELS)/$(1)/synth_noscan.v)
	@if test "$$(cat $(EQUIV_LEVELS)/$(1)/selftest_synth/status)" = 1 && test "$$(cat $(EQUIV_LEVELS)/$(1)/selftest_final/status)" = 1; then \
	  echo "selftest: each proof of $(1) found its bad netlist, as it must"; \
	else echo "selftest: a proof of $(1) did not find its bad netlist (exit $$(cat $(EQUIV_LEVELS)/$(1)/selftest_synth/status) and $$(cat $(EQUIV_LEVELS)/$(1)/selftest_final/status))"; exit 1; fi
endef

# swap_engine_ids: the two engines' engine_id pins take each other's nets, which
# only the comparison at the black boxes' pins can see
swap_engine_ids = python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  find = lambda name: re.search(r'\btic_engine\s+\\\\?' + name + r'\s*\((?:(?!\);).)*?\.engine_id\((\s*[^)]*?\s*)\)', text, re.S); \
	  first, second = find('u_engine0'), find('u_engine1'); \
	  assert first and second and first.group(1) != second.group(1), 'no two engine_id pins to swap'; \
	  spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))]); \
	  text = text[:spans[0][0][0]] + spans[0][1] + text[spans[0][0][1]:spans[1][0][0]] + spans[1][1] + text[spans[1][0][1]:]; \
	  open(sys.argv[2], 'w').write(text)" $(1) $(2)

# The engine's broken gate is the first NAND that drives an SRAM write enable.
# The block load writes the stores a few cycles after start, so the checker's
# runs from reset reach it. The first NAND of the file sat in the puncture
# counter, which moves only late in a block, and the proof against the RTL gave
# no answer on it after 750 s.
break_sram_gate = python3 $(CHECKS)/break_sram_gate.py $(1) $(2)

# Each engine proof must find that gate turned into a NOR. Of the top's, the
# proof against the RTL must find the file's first NAND turned into a NOR, and
# the proof against the synthesized netlist the swapped engine_id pins.
equiv-engine-selftest:
	$(call level_selftest,tic_engine,break_sram_gate,break_sram_gate)

equiv-dual-selftest:
	$(call level_selftest,clinker_tic_dual,break_gate,swap_engine_ids)

equiv-levels-selftest: equiv-engine-selftest equiv-dual-selftest

# Liberty models against the flat block at each corner
MATCH := $(C)/liberty_match
# The model's tables are read at the port's load. An output with a long port
# wire has its load axis start at that wire, so the lookup extrapolates there.
# Run V1 saw 2.3 ps at most, and 4.8 ps on scan_out[11] with the kit's Liberty.
MATCH_TOLERANCE ?= 0.005

.PHONY: liberty-match liberty-match-selftest

$(MATCH)/wrapper.v: $(B)/views/clinker_tic.v $(CHECKS)/liberty_match.py
	@mkdir -p $(MATCH)
	python3 $(CHECKS)/liberty_match.py wrapper $< $@

# the flat block with the corner's SPEF, as the model was written
$(MATCH)/%_flat.tsv $(MATCH)/%.sdc: $(B)/views/clinker_tic_%.lib $(B)/views/clinker_tic_%.spef \
                                     $(CHECKS)/liberty_match.tcl $(ROOT)/flow/view_constraints.tcl $(SDC_FUNC)
	@mkdir -p $(MATCH)
	SIDE=flat IN_DB=$(B)/final/clinker_tic.odb LIBS="$(LIBS_$*)" SPEF=$(B)/views/clinker_tic_$*.spef SDC=$(SDC_FUNC) \
	  CLINKER_FLOW=$(ROOT)/flow CONSTRAINTS=$(MATCH)/$*.sdc OUT=$(MATCH)/$*_flat.tsv.tmp \
	  $(PNR_CMD) $(CHECKS)/liberty_match.tcl > $(MATCH)/$*_flat.log 2>&1 || { tail -5 $(MATCH)/$*_flat.log; exit 1; }
	@mv $(MATCH)/$*_flat.tsv.tmp $(MATCH)/$*_flat.tsv

# $(call match_model,LIBERTY,CORNER,OUT)
match_model = SIDE=model LIBS=$(1) WRAPPER=$(MATCH)/wrapper.v CONSTRAINTS=$(MATCH)/$(2).sdc OUT=$(3).tmp \
	  $(PNR_CMD) $(CHECKS)/liberty_match.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }; mv $(3).tmp $(3)

$(MATCH)/%_model.tsv: $(B)/views/clinker_tic_%.lib $(MATCH)/%.sdc $(MATCH)/wrapper.v $(CHECKS)/liberty_match.tcl
	$(call match_model,$<,$*,$@)

# $(call match_compare,CORNER,MODEL TSV,REPORT)
match_compare = python3 $(CHECKS)/liberty_match.py compare --corner $(1) --flat $(MATCH)/$(1)_flat.tsv --model $(2) \
	  --tolerance $(MATCH_TOLERANCE) --out $(3)

# every corner is compared before the verdict
liberty-match: $(foreach c,$(VIEW_CORNERS),$(MATCH)/$(c)_flat.tsv $(MATCH)/$(c).sdc $(MATCH)/$(c)_model.tsv)
	@status=0; for c in $(VIEW_CORNERS); do \
	  $(call match_compare,$${c},$(MATCH)/$${c}_model.tsv,$(MATCH)/$${c}.rpt) || status=1; done; exit $$status

# The check must fail a slow model whose late clock-to-output arc of
# m_axis_tvalid is 50 ps longer, and name that arc.
liberty-match-selftest: $(MATCH)/slow_flat.tsv $(MATCH)/slow.sdc $(MATCH)/slow_model.tsv $(MATCH)/wrapper.v
	python3 $(CHECKS)/liberty_match.py shift $(B)/views/clinker_tic_slow.lib $(MATCH)/shifted_slow.lib \
	  --pin m_axis_tvalid --group late --by 0.05
	$(call match_model,$(MATCH)/shifted_slow.lib,slow,$(MATCH)/shifted_model.tsv)
	-$(call match_compare,slow,$(MATCH)/slow_model.tsv,$(MATCH)/unshifted.rpt) > /dev/null
	@if $(call match_compare,slow,$(MATCH)/shifted_model.tsv,$(MATCH)/shifted.rpt); then \
	  echo "selftest: the check passed a shifted arc"; exit 1; \
	elif grep "^FAIL m_axis_tvalid clk late" $(MATCH)/shifted.rpt && ! grep -q "^FAIL m_axis_tvalid" $(MATCH)/unshifted.rpt; then \
	  echo "selftest: the check failed the shifted arc, as it must"; \
	else echo "selftest: the check did not single out the shifted arc"; exit 1; fi

# The abstract must refuse an opening that reaches 200 um west of the keep-out,
# over placed logic.
.PHONY: abstract-selftest
abstract-selftest: $(B)/views/clinker_tic.lef
	@mkdir -p $(MATCH)
	@box=$$(sed -n 's/^open_keepout: .* open from \([0-9.]*\) \([0-9.]*\) to \([0-9.]*\) \([0-9.]*\),.*/\1 \2 \3 \4/p' $(B)/views/lef.log); \
	  test -n "$$box" || { echo "selftest: no opening in $(B)/views/lef.log"; exit 1; }; set -- $$box; \
	  if python3 $(ROOT)/flow/open_keepout.py $(B)/views/clinker_tic_bloated.lef $(MATCH)/wide.lef --gds $(B)/final/clinker_tic.gds \
	       --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --layers $(KEEPOUT_LAYERS) \
	       --open $$(echo "$$1 - 200" | bc) $$2 $$3 $$4 2> $(MATCH)/wide.log; then \
	    echo "selftest: the abstract opened over logic"; exit 1; \
	  else cat $(MATCH)/wide.log; echo "selftest: the abstract refused the wide opening, as it must"; fi
