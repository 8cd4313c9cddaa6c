ROOT       := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(ROOT)/build
include $(ROOT)/tools/tools.mk
include $(FLOW_BUILD)/tech/tech.mk

export CLINKER_FLOW = $(ROOT)/flow
export DESIGN_NAME     = clinker_tic
export DESIGN_NICKNAME = clinker_tic
export PLATFORM        = ihp-sg13g2

# tools
export OPENROAD_EXE = $(PNR_EXE)
export NUM_CORES    = $(FLOW_THREADS)
export PNR_HOOK_SETTINGS PNR_HOOK_ROUTE_REPAIR

# netlist and constraints
export VERILOG_FILES       = $(sort $(wildcard $(ROOT)/rtl/*.v))
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/clinker_tic.v
export SDC_FILE            = $(ROOT)/constraints/clinker_tic_func.sdc
# SDC_FILE is unset in later stages: the hooks read the constraints under this name.
export CLINKER_SDC         = $(SDC_FILE)

# kit: standard cells (platform) and the SRAMs (kit)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Setup at the slow corner, hold at slow and fast.
export CORNERS = slow fast
# (the platform adds its stdcell Liberty in front of ADDITIONAL_*_LIBS)

# generated set-up
# The kit restricted, never edited: the platform's own bars are replaced by ours,
# which free the scan clock gate that the RTL instantiates.
override DONT_USE_CELLS := $(TECH_DONT_USE)
export DONT_USE_CELLS
export FILL_CELLS           = $(TECH_FILL_CELLS)
export TIEHI_CELL_AND_PORT  = $(TECH_TIEHI)
export TIELO_CELL_AND_PORT  = $(TECH_TIELO)
export MAKE_TRACKS           = $(FLOW_BUILD)/tech/tracks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_BUILD)/tech/layer_rc.tcl
export TECH_SCAN_MAP TECH_HOLD_CELLS

# floorplan
export FP_UTIL         ?= 0.62
# the core (width, height in um) as the utilization gave it at RTL freeze
export FP_CORE_SIZE    ?= 2397.60 1844.64
export FP_ASPECT       ?= 1.3
export FP_KEEPOUT      ?= 300
export FP_GAP          ?= 15
export FP_CHANNEL      ?= 80
export FP_CORE_SPACE   ?= 20
export PRE_FLOORPLAN_TCL   = $(ROOT)/flow/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/hooks/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/hooks/macro_place.tcl
export TAPCELL_TCL         = $(ROOT)/flow/hooks/rows.tcl
# Halos of the stock macro placer, which runs after ours and moves nothing (the
# macros are FIRM): small, so cells may sit by the stores' pins (DOUT registers
# within 50 um); the gaps between macros get blockages of their own.
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(ROOT)/flow/pdn.tcl

# scan
export SCAN_FE_CHAINS  ?= 15
export SCAN_MAX_LENGTH ?= 1500
export SCAN_LANE_UM    ?= 20

# placement
export PLACE_DENSITY          ?= 0.68
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(ROOT)/flow/hooks/place_settings.tcl
export POST_GLOBAL_PLACE_TCL  = $(ROOT)/flow/hooks/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ROOT)/flow/hooks/pre_place_repair.tcl
# The built tree's unshared clock delay per side, in ns, as make clock-tree fits
# it (technology set-up, placement's view of the clock tree): base, step per
# doubling of the registers' distance, span in um, cap, across clock gates, and
# the registers' insertion.
export CLOCK_UNSHARED ?= 0.515 0.112 40 1.199 1.199 2.454

# clock tree
# CTS_ARGS replaces the stock arguments: the cluster size stays within IHP's
# fanout limit of 8, and the skew is bounded, or the tree spends it on timing.
# No distance between buffers: the tree builder spaces its own, and a set one
# (151 um at least) strung 38 levels and 4.5 ns across this die. No non-default
# rule on the trunk: on every level it gave the longest tree with the most skew
# (run C13), and on half of them (the default) no shorter one than none.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -buf_list {$(TECH_CTS_BUFFERS)} -root_buf $(TECH_CTS_ROOT_BUFFER) -max_skew 0.25 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(ROOT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL = $(ROOT)/flow/hooks/post_cts.tcl
export SRAM_LEAD    = 0.95
export HOLD_SLACK_MARGIN = 0.1

# routing (signals on Metal2-Metal5; Metal1 for the cells' pins and rails)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(ROOT)/flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/hooks/post_global_route.tcl
export TECH_ANTENNA_CELL

# final
# the extraction rules of sign-off and of the technology set-up, not the platform's copy
override RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES
export POST_FINAL_REPORT_TCL = $(ROOT)/flow/hooks/post_final_report.tcl
