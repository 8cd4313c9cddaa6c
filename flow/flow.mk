FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ROOT       ?= $(FLOW_ROOT)
FLOW_BUILD ?= $(ROOT)/build
include $(ROOT)/tools/tools.mk

B         := $(FLOW_BUILD)
include $(ROOT)/flow/levels.mk
STAMPS    := $(B)/stamps
ORFS_WORK := $(B)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/$(LEVEL)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/$(LEVEL)/base
PDK_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

-include $(B)/tech/tech.mk
-include $(B)/tech/margins.mk

SDC_FUNC  := $(ROOT)/constraints/$(LEVEL)_func.sdc
SDC_SHIFT := $(ROOT)/constraints/$(LEVEL)_shift.sdc
SLOW_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)$(if $(BLOCKS), $(call block_libs,slow))
# Placement, clock tree, routing and sign-off time the cells by the platform's copy
# of their Liberty (revision 0.1.3), which reads some paths 0.2 ns apart from the
# kit's (0.1.4): timing reports and checks of a layout take the same.
LAYOUT_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
SRAM_LEFS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lef/$(m).lef)$(if $(BLOCKS), $(BLOCK_LEFS))
TECH_LEF  := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF  := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Stage margins in the environment of each stage's tools (read by the SDC).
stage_env = CLINKER_STAGE=$(1) CLINKER_MARGIN_clk=$(MARGIN_$(1)_clk) CLINKER_MARGIN_fe_clk=$(MARGIN_$(1)_fe_clk) \
            CLINKER_CAP_SCALE=$(CAP_SCALE_slow) CLINKER_CAP_SCALE_FAST=$(CAP_SCALE_fast)

# $(call stamp,NAME,FILES,SETTINGS): the hash of the files' content and the settings.
define stamp
	@mkdir -p $(STAMPS)
	@{ cat $(2) | sha256sum; printf '%s\n' '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm -f $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); echo "flow: inputs of $(1) changed"; fi
endef

# $(call orfs,STAGE,TARGETS): ORFS's dependency-free do- targets, with the stage's margins,
# one after another whatever -j the top make has
orfs = cd $(ORFS_WORK) && env $(call stage_env,$(1)) $(PIN) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(LEVEL_CONFIG) LEVEL=$(LEVEL) FLOW_BUILD=$(B) WORK_HOME=$(ORFS_WORK) $(2)

# $(call pnr_def,ODB,DEF): a DEF of a saved database, by the place-and-route tool
pnr_def = IN_DB=$(1) OUT_DEF=$(2) $(PNR_CMD) $(ROOT)/flow/write_def.tcl > $(2).log 2>&1

# $(call config_value,NAME): a setting of the level's configuration, for a stage that runs outside ORFS
config_value = $(shell sed -n 's/^export $(1) *[:?]*= *//p' $(CONFIG_FILES) | tail -1)

.PHONY: tech synth floorplan place timing cts grt route eco final views pictures flow-clean FORCE
FORCE:

# technology set-up
# Extraction rules and the corners' capacitance scales, as sign-off's timing takes
# them. The set-up's table, the views and the correlation check all use these.
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88
CAP_SCALE_typ  := 1.0

LAYER_RC_FIT := $(firstword $(wildcard $(ROOT)/flow/$(LEVEL)/layer_rc_fit.tsv) $(ROOT)/flow/layer_rc_fit.tsv)
# A level whose stage losses differ from the flat block's takes its own margins.
STAGE_MARGINS := $(wildcard $(ROOT)/flow/$(LEVEL)/stage_margins.tsv)
TECH_INPUTS := $(ROOT)/flow/techsetup.py $(LAYER_RC_FIT) $(STAGE_MARGINS) $(SLOW_LIBS) $(CELL_LEF) $(SRAM_LEFS) \
               $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk $(RCX_RULES)

tech: $(B)/tech/tech.mk
$(STAMPS)/tech: FORCE
	$(call stamp,tech,$(TECH_INPUTS),)
$(B)/tech/tech.mk $(B)/tech/margins.mk &: $(STAMPS)/tech
	python3 $(ROOT)/flow/techsetup.py $(B)/tech $(LAYER_RC_FIT) $(STAGE_MARGINS)

# synthesis
SYNTH_NETLIST := $(B)/synth/$(LEVEL).v
SYNTH_PARAMS  ?=
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FUNC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
                 $(B)/tech/dont_use_synth.txt $(B)/tech/margins.mk $(SLOW_LIBS) $(SRAM_SLOW_LIBS)

synth: $(SYNTH_NETLIST)
$(STAMPS)/synth: $(B)/tech/tech.mk FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_PARAMS) $(RTL_FILES))
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(B)/synth
	rm -rf $(B)/synth/stages
	@echo "flow: synthesis -> $@"
	env $(call stage_env,synth) SYNTH_TOP=$(LEVEL) SYNTH_RTL="$(RTL_FILES)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  SYNTH_LIB=$(SLOW_LIBS) SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIBS)" \
	  SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" SYNTH_DONT_USE=$(B)/tech/dont_use_synth.txt \
	  SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(B)/synth/stages SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$@.tmp.v \
	  $(SYNTH_CMD) > $(B)/synth/synth.log 2>&1 || { tail -20 $(B)/synth/synth.log; exit 1; }
	@for f in results.txt cells.txt paths.txt registers.tsv; do mv $@.tmp.$$f $(B)/synth/$(LEVEL).$$f; done
	@mv $@.tmp.v $@
	@grep -E "^(cells|registers|area|worst slack)" $(B)/synth/$(LEVEL).results.txt

# floorplan: outline, macro rows, keep-out, pins, scan swap, power grid
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FUNC) $(CONFIG_FILES) $(ROOT)/flow/floorplan.tcl $(BLOCK_INPUTS) \
                   $(ROOT)/flow/scan.tcl $(ROOT)/flow/pdn.tcl $(FLOW_HOOKS) \
                   $(ROOT)/tools/tools.mk $(wildcard $(ROOT)/tools/hooks/*.tcl) \
                   $(B)/tech/tech.mk $(B)/tech/margins.mk $(B)/tech/tracks.tcl $(B)/tech/layer_rc.tcl

floorplan: $(B)/floorplan/$(LEVEL).def
$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),)
$(B)/floorplan/$(LEVEL).def: $(STAMPS)/floorplan
	@mkdir -p $(ORFS_WORK) $(B)/floorplan
	@echo "flow: floorplan (log: $(ORFS_LOGS))"
	$(call orfs,place,do-yosys do-1_synth do-floorplan) > $(B)/floorplan/orfs.log 2>&1 \
	  || { grep -E "Error|ERROR" $(B)/floorplan/orfs.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $(B)/floorplan/$(LEVEL).odb
	$(call pnr_def,$(B)/floorplan/$(LEVEL).odb,$@)
	@grep -h "^floorplan:\|^scan:\|^rows:" $(ORFS_LOGS)/2_*.log

# placement: global placement, scan stitch, repair, detailed placement
PLACE_INPUTS = $(B)/floorplan/$(LEVEL).odb $(SDC_FUNC) $(CONFIG_FILES) $(ROOT)/flow/scan.tcl $(ROOT)/flow/place.tcl $(ROOT)/flow/boundary.tcl \
               $(FLOW_HOOKS) $(wildcard $(ROOT)/tools/hooks/*.tcl) $(ROOT)/tools/tools.mk

# Setup repair on the placement (ORFS's optional 3_6 step) before the report.
PLACE_REPAIR_TIMING ?= 1
PLACE_SETTINGS = PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING)

place: $(B)/place/$(LEVEL).def
$(STAMPS)/place: $(B)/floorplan/$(LEVEL).def FORCE
	$(call stamp,place,$(PLACE_INPUTS),$(PLACE_SETTINGS))
$(B)/place/$(LEVEL).def: $(STAMPS)/place
	@echo "flow: placement (log: $(ORFS_LOGS))"
	@mkdir -p $(B)/place
	cp $(B)/floorplan/$(LEVEL).odb $(ORFS_RESULTS)/2_floorplan.odb
	$(call orfs,place,do-place $(if $(filter 1,$(PLACE_REPAIR_TIMING)),do-3_6_place_repair_timing)) > $(B)/place/orfs.log 2>&1 \
	  || { grep -E "Error|ERROR" $(B)/place/orfs.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/$(if $(filter 1,$(PLACE_REPAIR_TIMING)),3_6_place_repair_timing,3_place).odb $(B)/place/$(LEVEL).odb
	$(call pnr_def,$(B)/place/$(LEVEL).odb,$@)
	cp $(ORFS_RESULTS)/scan_chains.txt $(B)/place/scan_chains.txt
	cp $(ORFS_RESULTS)/clock_estimate.sdc $(B)/place/clock_estimate.sdc
	@grep -h "^scan:" $(ORFS_LOGS)/3_*.log

# timing of the placement: slow corner, scan flops, clock gates, OCV, uncertainty
TIMING_INPUTS = $(B)/place/$(LEVEL).odb $(ROOT)/flow/report_timing.tcl $(SDC_FUNC) $(B)/tech/layer_rc.tcl

timing: $(B)/place/timing.rpt
$(STAMPS)/timing: $(B)/place/$(LEVEL).def FORCE
	$(call stamp,timing,$(TIMING_INPUTS),)
$(B)/place/timing.rpt: $(STAMPS)/timing
	env $(call stage_env,place) IN_DB=$(B)/place/$(LEVEL).odb SDC=$(SDC_FUNC) LIBS="$(LAYOUT_SLOW_LIBS)" \
	  CLOCK_ESTIMATE=$(B)/place/clock_estimate.sdc RC=$(B)/tech/layer_rc.tcl OUT=$@.tmp $(PNR_CMD) $(ROOT)/flow/report_timing.tcl > $(B)/place/timing.log 2>&1 \
	  || { tail -20 $(B)/place/timing.log; exit 1; }
	@mv $@.tmp $@
	@awk '/^Startpoint/{exit} {print}' $@

# clock tree: registers first, SRAM clock pins hung with their lead, repair
CTS_INPUTS = $(B)/place/$(LEVEL).odb $(SDC_FUNC) $(CONFIG_FILES) $(ROOT)/flow/cts.tcl $(ROOT)/flow/scan.tcl $(ROOT)/flow/boundary.tcl \
             $(FLOW_HOOKS) $(wildcard $(ROOT)/tools/hooks/*.tcl) $(ROOT)/tools/tools.mk

cts: $(B)/cts/$(LEVEL).def
$(STAMPS)/cts: $(B)/place/$(LEVEL).def FORCE
	$(call stamp,cts,$(CTS_INPUTS),)
$(B)/cts/$(LEVEL).def: $(STAMPS)/cts
	@echo "flow: clock tree (log: $(ORFS_LOGS))"
	@mkdir -p $(B)/cts
	cp $(B)/place/$(LEVEL).odb $(ORFS_RESULTS)/3_place.odb
	$(call orfs,cts,do-cts) > $(B)/cts/orfs.log 2>&1 \
	  || { grep -E "Error|ERROR" $(B)/cts/orfs.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/4_cts.odb $(B)/cts/$(LEVEL).odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(B)/cts/$(LEVEL).sdc
	cp $(ORFS_RESULTS)/sram_lead.txt $(B)/cts/sram_lead.txt
	cp $(ORFS_RESULTS)/scan_chains_cts.txt $(B)/cts/scan_chains.txt
	$(call pnr_def,$(B)/cts/$(LEVEL).odb,$@)
	@cat $(B)/cts/sram_lead.txt

# global route: layer adjustments, repair on routed estimates, antenna diodes
GRT_INPUTS = $(B)/cts/$(LEVEL).odb $(SDC_FUNC) $(CONFIG_FILES) $(ROOT)/flow/cts.tcl $(ROOT)/flow/resize.tcl \
             $(FLOW_HOOKS) $(wildcard $(ROOT)/tools/hooks/*.tcl) $(ROOT)/tools/tools.mk

grt: $(B)/grt/$(LEVEL).def
$(STAMPS)/grt: $(B)/cts/$(LEVEL).def FORCE
	$(call stamp,grt,$(GRT_INPUTS),)
$(B)/grt/$(LEVEL).def: $(STAMPS)/grt
	@echo "flow: global route (log: $(ORFS_LOGS))"
	@mkdir -p $(B)/grt
	cp $(B)/cts/$(LEVEL).odb $(ORFS_RESULTS)/4_cts.odb
	cp $(B)/cts/$(LEVEL).sdc $(ORFS_RESULTS)/4_cts.sdc
	$(call orfs,route,do-grt) > $(B)/grt/orfs.log 2>&1 \
	  || { grep -E "Error|ERROR" $(B)/grt/orfs.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/5_1_grt.odb $(B)/grt/$(LEVEL).odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(B)/grt/$(LEVEL).sdc
	cp $(ORFS_REPORTS)/congestion.rpt $(B)/grt/congestion.rpt 2>/dev/null || true
	$(call pnr_def,$(B)/grt/$(LEVEL).odb,$@)
	@grep -h "overflow\|GRT-0096\|GRT-0018" $(ORFS_LOGS)/5_1_grt.log | tail -4

# detailed route
ROUTE_INPUTS = $(B)/grt/$(LEVEL).odb $(SDC_FUNC) $(CONFIG_FILES) \
               $(FLOW_HOOKS) $(wildcard $(ROOT)/tools/hooks/*.tcl) $(ROOT)/tools/tools.mk

route: $(B)/route/$(LEVEL).def
$(STAMPS)/route: $(B)/grt/$(LEVEL).def FORCE
	$(call stamp,route,$(ROUTE_INPUTS),)
$(B)/route/$(LEVEL).def: $(STAMPS)/route
	@echo "flow: detailed route (log: $(ORFS_LOGS))"
	@mkdir -p $(B)/route
	cp $(B)/grt/$(LEVEL).odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(B)/grt/$(LEVEL).sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(call orfs,route,do-5_2_route do-5_route.sdc) > $(B)/route/orfs.log 2>&1 \
	  || { grep -E "Error|ERROR" $(B)/route/orfs.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/5_2_route.odb $(B)/route/$(LEVEL).odb
	cp $(ORFS_RESULTS)/5_route.sdc $(B)/route/$(LEVEL).sdc
	$(call pnr_def,$(B)/route/$(LEVEL).odb,$@)
	@grep -h "DRT-0199\|violations" $(ORFS_LOGS)/5_2_route.log | tail -3

# eco: repair, SRAM clock lead on extracted wires, fill cells
ECO := $(B)/eco
ECO_INPUTS = $(B)/route/$(LEVEL).odb $(B)/route/$(LEVEL).sdc $(CONFIG_FILES) $(ROOT)/flow/eco.tcl $(ROOT)/flow/skew.tcl \
             $(ROOT)/flow/fill.tcl $(ROOT)/flow/cts.tcl $(wildcard $(ROOT)/tools/hooks/*.tcl) $(ROOT)/tools/tools.mk \
             $(B)/tech/tech.mk $(B)/tech/layer_rc.tcl $(LIBS_slow) $(LIBS_fast)
ECO_ENV = $(call stage_env,route) SLOW_LIBS="$(LIBS_slow)" FAST_LIBS="$(LIBS_fast)" SDC=$(B)/route/$(LEVEL).sdc \
          RC=$(B)/tech/layer_rc.tcl RCX_RULES=$(RCX_RULES) CLINKER_FLOW=$(ROOT)/flow RESULTS_DIR=$(ECO) \
          DONT_USE_CELLS="$(TECH_DONT_USE)" TECH_HOLD_CELLS="$(TECH_HOLD_CELLS)"

eco: $(ECO)/$(LEVEL).def
$(STAMPS)/eco: $(B)/route/$(LEVEL).def FORCE
	$(call stamp,eco,$(ECO_INPUTS),)
$(ECO)/$(LEVEL).def: $(STAMPS)/eco
	@echo "flow: ECO (log: $(ECO)/eco.log)"
	rm -rf $(ECO) && mkdir -p $(ECO)/rounds
	env $(ECO_ENV) IN_DB=$(B)/route/$(LEVEL).odb ROUNDS=$(ECO)/rounds PNR_HOOK_SETTINGS=$(PNR_HOOK_SETTINGS) \
	  SRAM_LEAD=$(call config_value,SRAM_LEAD) MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) ECO_ROUNDS=$(call config_value,ECO_ROUNDS) \
	  CLOCK_ROUTING_LAYERS=$(call config_value,CLOCK_ROUTING_LAYERS) \
	  ECO_SKEW_ROUNDS=$(call config_value,ECO_SKEW_ROUNDS) ECO_SKEW_SLEW=$(call config_value,ECO_SKEW_SLEW) \
	  SRAM_LEAD_EDIT_PAIRS=$(call config_value,SRAM_LEAD_EDIT_PAIRS) SRAM_LEAD_TREE=$(call config_value,SRAM_LEAD_TREE) \
	  $(PNR_CMD) $(ROOT)/flow/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	env $(ECO_ENV) IN_DB=$$(cat $(ECO)/rounds/best) FILL_CELLS="$(TECH_FILL_CELLS)" DRC_REPORT=$(ECO)/drc.rpt \
	  LEAD_REPORT=$(ECO)/sram_lead.txt OUT_DB=$(ECO)/$(LEVEL).odb \
	  $(PNR_CMD) $(ROOT)/flow/fill.tcl >> $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	rm -rf $(ECO)/rounds
	cp $(B)/route/$(LEVEL).sdc $(ECO)/$(LEVEL).sdc
	$(call pnr_def,$(ECO)/$(LEVEL).odb,$@)
	@grep -h "^cts: routed round\|^eco:" $(ECO)/eco.log
	@cat $(ECO)/sram_lead.txt

# final: extraction, reports, netlist, DEF and the GDS merged by KLayout
FINAL_INPUTS = $(ECO)/$(LEVEL).odb $(CONFIG_FILES) $(ROOT)/flow/cts.tcl \
               $(FLOW_HOOKS) $(ROOT)/tools/tools.mk

final: $(B)/final/$(LEVEL).gds
$(STAMPS)/final: $(ECO)/$(LEVEL).def FORCE
	$(call stamp,final,$(FINAL_INPUTS),)
$(B)/final/$(LEVEL).gds: $(STAMPS)/final
	@echo "flow: final (log: $(ORFS_LOGS))"
	@mkdir -p $(B)/final
	cp $(ECO)/$(LEVEL).odb $(ORFS_RESULTS)/5_route.odb
	cp $(ECO)/$(LEVEL).sdc $(ORFS_RESULTS)/5_route.sdc
	$(call orfs,route,do-finish do-gds) > $(B)/final/orfs.log 2>&1 \
	  || { grep -E "Error|ERROR" $(B)/final/orfs.log | tail -20; exit 1; }
	for f in odb v sdc spef; do cp $(ORFS_RESULTS)/6_final.$$f $(B)/final/$(LEVEL).$$f; done
	# ORFS's final DEF drops the routing obstructions: the keep-out's stay in ours
	$(call pnr_def,$(B)/final/$(LEVEL).odb,$(B)/final/$(LEVEL).def)
	cp $(ORFS_RESULTS)/sram_lead_final.txt $(B)/final/sram_lead.txt
	cp $(ORFS_RESULTS)/sram_slack_final.txt $(B)/final/sram_slack.txt
	cp $(ORFS_RESULTS)/clock_insertion.txt $(B)/final/clock_insertion.txt
	cp $(ORFS_REPORTS)/6_finish.rpt $(B)/final/finish.rpt
	cp $(ORFS_RESULTS)/6_final.gds $@
	@cat $(B)/final/sram_lead.txt $(B)/final/sram_slack.txt
$(B)/final/$(LEVEL).def $(B)/final/$(LEVEL).odb $(B)/final/$(LEVEL).v $(B)/final/$(LEVEL).spef: $(B)/final/$(LEVEL).gds

# hand-off views: abstract LEF, Liberty and SPEF per corner, netlist, SDC
# The platform's copy of the cells' Liberty at every corner, as sign-off reads it,
# with the SRAMs' own.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBS_slow := $(LAYOUT_SLOW_LIBS)
LIBS_fast := $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)$(if $(BLOCKS), $(call block_libs,fast))
LIBS_typ  := $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)$(if $(BLOCKS), $(call block_libs,typ))
VIEW_CORNERS := slow fast typ
VIEW_SCRIPTS := $(ROOT)/flow/views.tcl $(ROOT)/flow/view_constraints.tcl $(ROOT)/flow/flow.mk $(SDC_FUNC) $(CONFIG_FILES)
KEEPOUT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
VIEWS := $(B)/views/$(LEVEL).lef $(foreach c,$(VIEW_CORNERS),$(B)/views/$(LEVEL)_$(c).lib $(B)/views/$(LEVEL)_$(c).spef) \
         $(B)/views/$(LEVEL).v $(B)/views/$(LEVEL).gds $(B)/views/$(LEVEL)_func.sdc $(B)/views/$(LEVEL)_shift.sdc

views: $(VIEWS)

# The place-and-route tool's own extraction of the S1 layout gave 2.5% more
# capacitance than the sign-off's (median over nets, 8% at the 90th percentile),
# so the views take OpenROAD's extraction with the set-up's rules, as the
# sign-off does.
VIEW_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

$(B)/views/$(LEVEL)_nominal.spef: $(B)/final/$(LEVEL).gds $(ROOT)/flow/extract.tcl
	@mkdir -p $(B)/views
	DEF_FILE=$(B)/final/$(LEVEL).def LEF_FILES="$(VIEW_LEFS)" RCX=$(RCX_RULES) OUT=$@.tmp \
	  $(PIN) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(ROOT)/flow/extract.tcl > $(B)/views/extract.log 2>&1 \
	  || { tail -20 $(B)/views/extract.log; exit 1; }
	@mv $@.tmp $@

$(B)/views/$(LEVEL)_%.spef: $(B)/views/$(LEVEL)_nominal.spef $(ROOT)/flow/scale_spef.py
	python3 $(ROOT)/flow/scale_spef.py $< $@.tmp $(CAP_SCALE_$*)
	@mv $@.tmp $@

# one session a corner, so that no model can take another corner's delays
$(B)/views/$(LEVEL)_%.lib: $(B)/views/$(LEVEL)_%.spef $(B)/final/$(LEVEL).gds $(VIEW_SCRIPTS)
	IN_DB=$(B)/final/$(LEVEL).odb SDC=$(SDC_FUNC) LEVEL=$(LEVEL) CORNER=$* LIBS="$(LIBS_$*)" SPEF=$< CLINKER_FLOW=$(ROOT)/flow OUT=$@.tmp \
	  VIEW_FREE_PORTS="$(call config_value,VIEW_FREE_PORTS)" \
	  $(PNR_CMD) $(ROOT)/flow/views.tcl > $(B)/views/$*.log 2>&1 || { tail -20 $(B)/views/$*.log; exit 1; }
	@mv $@.tmp $@

$(B)/views/$(LEVEL).lef: $(B)/final/$(LEVEL).gds $(ROOT)/flow/abstract.tcl $(ROOT)/flow/open_keepout.py $(ROOT)/flow/floorplan.tcl
	@mkdir -p $(B)/views
	IN_DB=$(B)/final/$(LEVEL).odb GDS=$(B)/final/$(LEVEL).gds OUT=$@.tmp BLOATED=$(B)/views/$(LEVEL)_bloated.lef CLINKER_FLOW=$(ROOT)/flow \
	  FP_KEEPOUT=$(call config_value,FP_KEEPOUT) LAYER_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map OPEN_LAYERS="$(KEEPOUT_LAYERS)" \
	  $(PNR_CMD) $(ROOT)/flow/abstract.tcl > $(B)/views/lef.log 2>&1 || { tail -20 $(B)/views/lef.log; exit 1; }
	@grep "^open_keepout:" $(B)/views/lef.log || test "$(call config_value,FP_KEEPOUT)" = 0
	@mv $@.tmp $@

$(B)/views/$(LEVEL).v $(B)/views/$(LEVEL).gds: $(B)/views/%: $(B)/final/% $(B)/final/$(LEVEL).gds
	@mkdir -p $(B)/views
	cp $< $@

$(B)/views/%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(B)/views
	cp $< $@

# the views in one folder with their sizes and checksums
HANDOFF := $(B)/handoff
CORNER_slow := 1.08V_125C
CORNER_fast := 1.32V_-40C
CORNER_typ  := 1.20V_25C
HANDOFF_NOTES = $(LEVEL).gds:layout $(LEVEL).lef:abstract \
                $(foreach c,$(VIEW_CORNERS),$(LEVEL)_$(c).lib:func_$(CORNER_$(c)) $(LEVEL)_$(c).spef:C_x$(CAP_SCALE_$(c))) \
                $(LEVEL).v:netlist $(LEVEL)_func.sdc:func $(LEVEL)_shift.sdc:shift

$(HANDOFF)/manifest.txt: $(VIEWS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(VIEWS) $(HANDOFF)/
	{ echo "# $(LEVEL) hand-off, commit $$(git -C $(ROOT) rev-parse --short HEAD)$$(git -C $(ROOT) diff --quiet HEAD -- . || echo ' with local changes')"; \
	  for note in $(HANDOFF_NOTES); do file=$${note%%:*}; \
	    printf '%-26s %-18s %12s  %s\n' $$file $${note#*:} $$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum $(HANDOFF)/$$file | cut -c1-64); \
	  done; } > $@.tmp
	@test $$(grep -vc '^#' $@.tmp) -eq $$(ls $(HANDOFF) | grep -vc 'manifest') || { echo "handoff: the manifest and the folder disagree"; exit 1; }
	@mv $@.tmp $@
	@cat $@

# pictures of the placed and the final layout, drawn by OpenROAD
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

pictures: $(B)/place/$(LEVEL).png $(B)/final/$(LEVEL).png
$(B)/%/$(LEVEL).png: $(B)/%/$(LEVEL).def $(ROOT)/flow/picture.tcl
	DEF_FILE=$< PNG_FILE=$@ LEF_FILES="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_init -threads $(FLOW_THREADS) -exit $(ROOT)/flow/picture.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

flow-clean:
	rm -rf $(B)

# checks of the placed design against the floorplan and scan targets
.PHONY: check-place
check-place: $(B)/place/$(LEVEL).def
	python3 $(ROOT)/checks/check_floorplan.py $< --config $(CONFIG_FILES)

# The check must fail on a bad layout: one macro of the middle row flipped to MX.
.PHONY: check-place-selftest
check-place-selftest: $(B)/place/$(LEVEL).def
	sed 's/^\(    - u_engine0\.u_sample0\.u_mem RM_IHPSG13_\S* + \(FIXED\|FIRM\|PLACED\) ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' $< > $(B)/place/flipped.def
	@if cmp -s $< $(B)/place/flipped.def; then echo "selftest: no macro flipped"; exit 1; fi
	@if python3 $(ROOT)/checks/check_floorplan.py $(B)/place/flipped.def --config $(CONFIG_FILES); then \
	  echo "selftest: the check passed a flipped macro"; exit 1; else echo "selftest: the check failed the flipped macro, as it must"; fi
