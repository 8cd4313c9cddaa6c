include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME     = tic_engine
export DESIGN_NICKNAME = tic_engine
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/tic_engine.v
export SDC_FILE            = $(ROOT)/constraints/tic_engine_func.sdc
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# floorplan
# 62% of the engine's own cells and stores, in the width that gives a top of two
# engines side by side, 40 um apart, under a band of 450 um an aspect of 1.3.
export FP_UTIL       = 0.62
# The core as the utilization gave it at RTL freeze (die 1666.56 x 2135.70 um, the
# die-area goal): a netlist synthesized since, with the level's own margins and
# the boundary buffers, would take 1664.16 x 2143.26 um from the rule (run E17).
export FP_CORE_SIZE  = 1646.40 2113.02
export FP_KEEPOUT    = 0
export FP_TOP_ASPECT = 1.3
export FP_TOP_CHANNEL = 40
export FP_TOP_BAND   = 450
export FP_CORE_SPACE = 10
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/tic_engine/macro_place.tcl
export PDN_TCL             = $(ROOT)/flow/tic_engine/pdn.tcl
export ROW_HALO_Y = 4.0

# scan: eight chains on clk, in stripes west to east
export SCAN_CHAINS    = 0 1 2 3 4 5 6 7
export SCAN_FE_CHAINS =
export SCAN_AXIS      = x

# clock tree
# The stores lie up to 2.2 mm from the clock pin on the north edge: the register
# tree starts behind a delay cell, so that the farthest can lead it.
export CTS_TREE_DELAY_CELL = sg13g2_dlygate4sd2_1
# A leaf's registers must not lie on both sides of a store: a cluster of the
# stores' DOUT registers and logic north of sample0 took a 1.5 mm detour round
# it (run H3, 219 ps at a register's clock pin at typ). The trunk nets get twice
# the width and spacing, since those that must run round a store came up to
# 0.2 ns late with the engine's own wire table (run E5).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                  -buf_list {$(TECH_CTS_BUFFERS)} -root_buf $(TECH_CTS_ROOT_BUFFER) -max_skew 0.25 -apply_ndr full
# The builder groups registers by distance alone, and in the frozen outline some
# branches served registers north and south of a store: only Metal5 runs over a
# store, east to west, so those nets ran round the store's end and came up to
# 0.25 ns later routed than estimated (E18: 0.402 ns of register spread before
# the ECO). Each buffer whose net would run round a store is hung from a buffer
# on its own side whose output comes within 0.04 ns of its parent's
# (flow/cts.tcl, untangle).
export CTS_UNTANGLE_WINDOW = 0.04

# routing
# The stores block Metal2 to Metal4, so trunks between the rows took detours of
# up to 1.7 times their length through the full north-west (run H3, 0.32 ns on
# one trunk stage). The trunk nets are routed first, on Metal4 and Metal5.
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
# A repair's buffer took a 2 mm detour once routed (run H3, load_data0[30],
# -0.195 ns at sign-off): the ECO times its own routes again.
export ECO_ROUNDS = 3
# The trunk from north of sample0 to its subtree south of it runs round the
# store, 3.1 times its span, and comes 0.13 ns late (run E1): the ECO sizes the
# tree's buffers on the latest and earliest branches, register edges kept under
# 0.15 ns at the slow corner.
export ECO_SKEW_ROUNDS = 8
export ECO_SKEW_SLEW   = 0.15
# The skew sizing brings the registers earlier after the tree's leads were set,
# so the routed lead trim may shorten a branch by less than a delay cell: the last
# cell gives way to a smaller one, or goes, with another added (flow/cts.tcl;
# run E26: u_sample0 and u_sample1 led by 0.873 and 0.847 ns at slow).
export SRAM_LEAD_EDIT_PAIRS = 1

# estimates
# The placement's clock estimate, fitted on the engine's own tree (make clock-tree,
# run E2), with the inputs' loss to the reference register's clock.
export CLOCK_UNSHARED = 0.384 0.127 40 1.362 1.362 2.406
export PLACE_PORT_ESTIMATE = 1
# The load-data registers are held under their pins while the placer runs: with
# sample0 between the pins and its data inputs, the ports' 40% went into a wire
# round the store (run E8: load_data0[30], -0.002 ns at sign-off), where the
# registers' own path to the store has the whole period. The timeslot registers
# behind start_tsc likewise: free, they stood 1.24 mm south of their pins, and
# the placement read their ports' paths 0.94 ns better than routed (E29s2,
# start_tsc[0] to cfg_tsc[0], over the margin of 0.82 ns).
export PLACE_PORT_REGISTERS = load_data* start_tsc*
# The SRAM DOUT registers start in three rows under their pins, not two: in two,
# the legalizer moved one of them 54 um along the row once the repair's cells
# stood among them (E21; E21s2 56 um), against the plan's 50 um.
export SRAM_REG_ROWS = 3
# Once legalized they keep their places through every later repair, which may
# still size them: placement's timing repair moved u_sample1.rdata[41] 72 um
# south after they had been released, to 95 um from its pin (E26).
export SRAM_REG_FIXED = 1

# boundary
# Each input drives one buffer at its pin and each output is driven by one at its
# pin, so that the views lump no long wire (run VM1: scan_in[0] ran 919 um from its
# pin to a delay cell, 33.4 ps of hold optimism at the top; ob_data[21] left through
# an sg13g2_buf_1 behind 80 ohm). The outputs' buffers are sized for the top's
# nets: load_ready drives 0.227 and 0.272 pF there (layout T5), the others under
# 0.05 pF. The flow's own port buffering is off, since it would put a second
# buffer ahead of these.
export BOUNDARY_INPUT_CELL   = sg13g2_buf_2
export BOUNDARY_OUTPUT_CELLS = load_ready:sg13g2_buf_8 *:sg13g2_buf_4
export DONT_BUFFER_PORTS     = 1

# views
# engine_id is tied to 0 at u_engine0 and to 1 at u_engine1, and selects the
# header's engine bit: the views hold both values' paths.
export VIEW_FREE_PORTS = engine_id
