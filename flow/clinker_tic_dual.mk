include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME     = clinker_tic_dual
export DESIGN_NICKNAME = clinker_tic_dual
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/clinker_tic_dual.v
export SDC_FILE            = $(ROOT)/constraints/clinker_tic_dual_func.sdc
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# the engine's views, from its own build
ENGINE_BUILD ?= $(FLOW_BUILD)/../tic_engine
export ADDITIONAL_LEFS += $(ENGINE_BUILD)/views/tic_engine.lef
export ADDITIONAL_GDS  += $(ENGINE_BUILD)/final/tic_engine.gds
export ADDITIONAL_SLOW_LIBS += $(ENGINE_BUILD)/views/tic_engine_slow.lib
export ADDITIONAL_FAST_LIBS += $(ENGINE_BUILD)/views/tic_engine_fast.lib
export ADDITIONAL_TYP_LIBS  += $(ENGINE_BUILD)/views/tic_engine_typ.lib

# floorplan
# The outline is the engines' footprint, a 40 um channel and a band of the
# keep-out's 300 um and 150 um more: 50 um would hold the output pins, but the
# band over the west engine then overflowed on Metal3 under the landing stores
# (run H1: 996 nets across 1032 tracks at global route).
export FP_CORE_SIZE  =
export FP_CHANNEL    = 40
export FP_BAND       = 450
export FP_KEEPOUT    = 300
export PRE_FLOORPLAN_TCL   = $(ROOT)/flow/clinker_tic_dual/pre_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/clinker_tic_dual/macro_place.tcl
export PDN_TCL             = $(ROOT)/flow/clinker_tic_dual/pdn.tcl
export ROW_HALO_Y = 4.0

# placement
# The SRAM DOUT registers keep their legal places through every repair after the
# global placement, as in the engine (flow/place.tcl).
export SRAM_REG_FIXED = 1

# scan: chain 16 on clk, 17 on fe_clk; 0 to 15 run inside the engines
export SCAN_CHAINS    = 16 17
export SCAN_FE_CHAINS = 17
export SCAN_MAX_LENGTH = 2000

# clock tree
# Each engine's clock pin leads the top's registers by the engine's own insertion,
# so that its registers and the top's see the clock together (MACRO_CLOCK_PINS and
# MACRO_LEADS, set in flow/levels.mk, since the ECO stage runs outside this file).

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/clinker_tic_dual/pre_global_route.tcl

# estimates
# The placement's clock estimate, fitted on the top's own tree with its trunk
# lengthened to lead the engines (make clock-tree, run T1), with the inputs' loss
# to the reference register's clock.
export CLOCK_UNSHARED = 0.418 0.153 40 1.157 1.157 3.244
export PLACE_PORT_ESTIMATE = 1

# clock tree and routing, as in the engine
# Leaves span 100 um at most, trunk nets get twice the width and spacing and are
# routed first on Metal4 and Metal5, and the ECO times its own routes again and
# sizes trunk buffers on the latest and earliest branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                  -buf_list {$(TECH_CTS_BUFFERS)} -root_buf $(TECH_CTS_ROOT_BUFFER) -max_skew 0.25 -apply_ndr full
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export ECO_ROUNDS      = 3
export ECO_SKEW_ROUNDS = 8
export ECO_SKEW_SLEW   = 0.15
# The skew sizing brings the registers earlier after the tree's leads were set,
# so the routed lead trim may shorten a branch by less than a delay cell: the last
# cell gives way to a smaller one, or goes, with another added (flow/cts.tcl;
# run E26: u_sample0 and u_sample1 led by 0.873 and 0.847 ns at slow).
export SRAM_LEAD_EDIT_PAIRS = 1
# The engines' clock pins hang on long branches, which extraction can find slower
# than the global routes foretold, with no delay cell on them to take out: the
# routed trim then lengthens the register tree instead (run T21).
export SRAM_LEAD_TREE = 1

# boundary
# A buffer at each engine pin on the top's side, so that the engine's views see a
# stub on every pin: engine outputs drove up to 0.136 pF of top net straight, and
# the views read ob_data[21] 36 to 38 ps later at slow than the flat design
# (runs VM2 and VM3 on E14/T7 and E15/T8).
export BOUNDARY_BLOCKS            = tic_engine
export BOUNDARY_BLOCK_INPUT_CELL  = sg13g2_buf_2
export BOUNDARY_BLOCK_OUTPUT_CELL = sg13g2_buf_8
# scan_en and test_mode hold one value in each mode and are timed in neither;
# scan_en hangs on the top's own enable tree, which is built afresh before the clock tree.
export BOUNDARY_BLOCK_SKIP        = scan_en test_mode
# The cells that serve the engines' pins stand at them while the placer runs: the
# dispatcher's registers that drive engine inputs midway between the pins they
# drive, and each engine's acknowledge gates at its ob_req and ob_ack pins, as
# copies where the gates also select the output store's data (flow/place.tcl).
export PLACE_BLOCK_PIN_CELLS = 1
