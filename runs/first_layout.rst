First layout of one engine
==========================

The one-engine netlist (97,661 cells, 10,605 registers) was taken from floorplan to GDS on the flow's own scripts, at 6 threads.
The whole flow takes about 4 to 6 minutes.

Clock tree.
A distance between buffers given to the tree builder strung the ``clk`` tree 38 levels deep, with 4.5 ns of latency and 3,114 buffers; without it the tree had 11 levels, 1.68 to 1.75 ns of latency and 64 ps of skew.
Hanging the SRAM clock pins from the engine clock gate's output made the gated tree 0.7 ns longer than the free one and called for 1,551 hold buffers.
Hanging them instead from a copy of the gate at the ``clk`` port, with a delay cell ahead of each port's register tree, gave leads of 0.91 to 0.98 ns and 97 hold buffers (``RSZ-0032 Inserted 97 hold buffers``).

Global route.
The sample stores' write data crosses the middle row from the dispatcher through the gaps between the stores (vertical congestion at x 885 to 900 um, y 1123 to 1317 um).

================================ ==================== ===================================
Layer adjustments M2, M3, M4-5   Middle-row gaps      Overflow over the adjusted capacity
================================ ==================== ===================================
0.65, 0.5, 0.15                  15 um, hard          368 edges, 585 tracks
0.45, 0.35, 0.15                 15 um                127 edges, 195 tracks
0.45, 0.35, 0.15                 80 um                62 edges, 68 tracks
0.45, 0.35, 0.15                 80 um, soft          6 edges, 6 tracks
0.40, 0.30, 0.15                 80 um, soft          2 edges, 2 tracks
================================ ==================== ===================================

Every remaining edge had free tracks, and detailed routing ended with no violation and no antenna violation.

Sign-off on the first routed layout.
The slack check failed hold in shift mode alone: ``fail hold/shift/slow_1p08V_125C: -0.84394 ns, fe_rst_n to u_fe_reset_core_sync.stage1$_DFF_P_/D``.
The shift constraints timed ``fe_rst_n`` on ``fe_clk`` against a ``clk`` register, where the functional ones already bound the reset pins into the other domain's synchronizer without a hold check; the shift constraints now do the same.
The DRC found 31 ``NW.b1`` markers on ``u_llr``'s east edge, where the cells' n-well stood 1.79 um from the SRAM's; the rows are now cut 4 um beside every macro.
The scan enable's buffer tree, 24 levels deep as timing repair had built it, was replaced by four levels of 2,340 buffers before the clock tree.

Not done: the reorder of the scan chains by clock-tree leaf stops where a chain passes a hold delay cell, so chain 12 is reordered over its first 66 flops only and the chain list written after the tree holds only those; the scan shift check reads the lengths from the placed list.
