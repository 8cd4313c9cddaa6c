Runs R8 to R8b: the SRAM clock lead set in an ECO stage
=======================================================

In R7 the last lead trim ran inside the detailed route, and every edit there was routed again with the long branch from the port.
Routing that net again moved the lead by up to 0.04 ns, and a delay cell stepped by about 0.1 ns, so port B of ``u_landing1`` ended at 0.895 ns.
Each branch now ends its long net at a landing buffer by the pin, placed with the clock tree and fixed there, and the delay cells and the pin buffer follow it.
The route stage ends with the detailed route, and a stage of its own (``make eco``) repairs only what fails, sets the leads on extracted wires and places the fill cells.
Its edits all lie behind a landing buffer, and each is timed in place before it is routed: a delay cell added, the last one swapped or taken out, and the pin buffer's size.
Every routed round is saved, and the fill cells go onto the best one.

The commits named here hold the scripts of each run, with the comment style of S3 applied later; the runs themselves ran on the same scripts before that restyling.
R8 ran on commit 1925934; the try before it, on 00f2a8e, stopped in the clock tree stage, because the database knows a fixed cell as FIRM, not FIXED.
In R8 the ECO's forecasts held: in its first round eleven pins were edited, ten of them by 0.08 to 0.13 ns, and each landed within 4 ps of what was foretold.
Eleven pins ended in the band, but ``u_metric2`` led by 0.859 ns with no delay cell left to take out::

    cts: u_engine0.u_metric2.u_mem/A_CLK leads by 0.837 ns; sram_clk_15 made sg13g2_buf_1 foretells 0.852 ns
    cts: u_engine0.u_metric2.u_mem/A_CLK leads by 0.855 ns; no edit gains foretells 0.855 ns

Its branch was already late in the clock tree stage, where the register tree is lengthened for such a pin.
A tree lengthened once had all its loads behind a cell named like the SRAM branches, so each later lengthening found no loads: 13 cells that drove nothing hung on ``clk`` (a fanout of 18, which the ECO then repaired), and the pin stayed at 0.84 ns through 15 rounds.
The landing buffer adds a stage to every branch, and the stores' clock gate (``sg13g2_slgcp_1``) took 0.74 ns to drive the seven port buffers of the engine's branches.
Two forecasts also missed, by 23 and 65 ps, where legalizing a wider pin buffer pushed the delay cells before it up to 11 um apart.

R8a (commit 92d19a5) lengthens a tree in front of its last lengthening cell and only once a delay cell has been timed, drives the stores' port buffers through one buffer after their gate, which gains about 0.5 ns, and times each edit again once placed.
The ECO needed one round: every edited pin landed within 3 ps of its forecast but one, at 13 ps, and the repair found nothing to do.
The targets check then read two leads 8 and 13 ps off the ECO's own extraction, so R8b (commit 60ecc47) accepts a pin only within 0.03 ns of 0.95 ns.
R8b made the same edits as R8a and left the same layout; the ECO stage took about 40 s of the flow's run.

=================================== ============== ======= ==============
SRAM clock pin                      R1.0 layout    R8      R8a, R8b
=================================== ============== ======= ==============
``u_engine0.u_llr.u_mem/A_CLK``     0.949          0.927   0.943
``u_engine0.u_llr.u_mem/B_CLK``     0.924          0.917   0.917
``u_engine0.u_metric0.u_mem/A_CLK`` 0.922          0.938   0.950
``u_engine0.u_metric1.u_mem/A_CLK`` 0.955          0.950   0.968
``u_engine0.u_metric2.u_mem/A_CLK`` 0.927          0.859   0.956
``u_engine0.u_sample0.u_mem/A_CLK`` 0.958          0.930   0.944
``u_engine0.u_sample1.u_mem/A_CLK`` 0.918          0.946   0.922
``u_landing0.u_mem/A_CLK``          0.964          0.942   0.951
``u_landing0.u_mem/B_CLK``          0.936          0.921   0.960
``u_landing1.u_mem/A_CLK``          0.943          0.972   0.955
``u_landing1.u_mem/B_CLK``          0.895          0.976   0.931
``u_outbuf.u_mem/A_CLK``            0.965          0.923   0.939
=================================== ============== ======= ==============

The leads are in ns at slow, as ``make targets`` reads them; the first column is the release layout of S2 and R1.0, rebuilt unchanged.
With the stores' gate buffered, the register tree of ``clk`` needs less lengthening, and its mean insertion delay at slow fell from 2.816 to 2.508 ns.

The slacks of the paths that end at each SRAM and that start from it are the flow's own (``final/sram_slack.txt``, the router's extraction with each corner's scale), in ns, for the release layout and R8b.

========== ===== ============= ============= ============= =============
SRAM       paths setup, slow   hold, slow    setup, fast   hold, fast
========== ===== ============= ============= ============= =============
u_llr      to    2.847 / 2.784 0.415 / 0.452 5.705 / 5.713 0.137 / 0.124
u_llr      from  1.136 / 1.177 5.012 / 5.033 5.226 / 5.222 1.743 / 1.781
u_metric0  to    1.704 / 1.746 0.894 / 1.104 5.315 / 5.327 0.329 / 0.383
u_metric0  from  1.089 / 1.165 5.072 / 5.062 5.232 / 5.272 1.764 / 1.750
u_metric1  to    2.010 / 1.945 0.424 / 0.453 5.459 / 5.455 0.164 / 0.169
u_metric1  from  1.131 / 1.179 5.014 / 5.031 5.220 / 5.236 1.757 / 1.763
u_metric2  to    2.820 / 2.829 0.514 / 0.482 5.753 / 5.757 0.117 / 0.126
u_metric2  from  1.125 / 1.199 5.072 / 5.054 5.177 / 5.211 1.825 / 1.819
u_sample0  to    2.852 / 2.788 0.412 / 0.415 5.736 / 5.697 0.182 / 0.185
u_sample0  from  1.118 / 1.154 4.921 / 4.920 5.273 / 5.285 1.677 / 1.677
u_sample1  to    3.547 / 3.388 0.389 / 0.397 6.012 / 5.944 0.145 / 0.141
u_sample1  from  1.058 / 1.107 5.073 / 5.088 5.209 / 5.216 1.761 / 1.782
u_landing0 to    2.256 / 2.076 0.532 / 0.519 5.459 / 5.394 0.211 / 0.201
u_landing0 from  1.083 / 1.145 5.100 / 5.113 5.288 / 5.315 1.725 / 1.722
u_landing1 to    2.536 / 2.390 0.324 / 0.427 5.569 / 5.528 0.152 / 0.187
u_landing1 from  0.948 / 1.018 5.157 / 5.160 5.232 / 5.256 1.750 / 1.754
u_outbuf   to    3.412 / 3.508 0.439 / 0.399 5.938 / 5.952 0.137 / 0.125
u_outbuf   from  2.556 / 2.544 3.789 / 3.855 5.780 / 5.780 1.282 / 1.304
========== ===== ============= ============= ============= =============

The sign-off's layout checks passed on R8a (placement, macros, routing, grid, antenna, constrained, sdc, exceptions, slack, electrical and clocks), and its slack and routing checks on R8b, with 0 router violations.
Hold improved from +0.086 to +0.089 ns, but setup fell from +0.787 to +0.677 ns::

    Startpoint: u_engine0.u_regen.step[0]$_DFFE_PP0P_
    Endpoint: u_engine0.u_regen.res_e0[27]$_DFF_P_
         1   55.9255    0.8635    0.7465    8.7774 ^ _135266_/Y (sg13g2_o21ai_1)
                                            0.6772   slack (MET)

The cells and places of that path are those of the release layout; its last net runs 206 um up the channel between the two sample stores, and the route gave it 52 fF of wire against 43 fF before, beside ``scan_en_1_1383_net``.
The route stage left it so, and the ECO did not touch it.
The flow's own report reads both layouts alike (setup +0.83 ns, hold +0.08 and +0.09 ns in ``finish.rpt``).

Still open:

- ``make targets`` fails ``clock_tree`` on R8b: the skew of ``clk`` at slow is 0.236 ns against 0.235 ns. The latest registers, at ``u_sample0``'s read data, sit behind ``clkbuf_leaf_348__000522_``, whose input net took 13% more wire capacitance than in the release layout (0.202 ns of skew); the tree itself is unchanged. The tool's own clock-tree repair took the skew to 0.206 ns but cost 0.086 ns of setup, and is not used.
- The setup loss above is a route's, and no repair answers it, since no end fails.
- The ECO's repair ran only in R8, on the fanout that the lengthening fault left; on a clean route it has not been seen to run.
- The routed netlist's equivalence stayed inconclusive after 1,192 s with 114 points undecided, as the last try on the release build left 160; the scan shift, the views and the integration notes were not rebuilt for R8b, and no whole sign-off run was made.
