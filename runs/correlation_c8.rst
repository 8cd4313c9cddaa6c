Correlation runs C8 to C10: the tail measured net by net
========================================================

Run C8 rebuilt the release layout from commit 0eba124 (``make final correlation``, 6 threads).
Its final DEF and netlist are identical to those of S2, so its correlation report is S2's: 991 of the worst 1,000 endpoints lie in the window, and the largest placement loss is 0.508 ns.
``make correlation-tail`` (``checks/tail_nets.py``, ``checks/tail_paths.tcl``) then took the nine endpoints outside the window and the 20 largest placement losses, and followed the worst routed path of each, net by net, through the routed DEF and the extraction that the check reads.

Where the loss arises
---------------------

::

  group                        ends          loss  place->cts  cts->route
  u_regen.part                    8 0.370-0.508      +0.250      +0.181
  u_eq.u_irc.branch0_i            3 0.389-0.420      +0.208      +0.194
  u_eq.u_bm.mag_q                 6 0.370-0.402      +0.788      -0.405
  u_sample1.rdata                 3 0.371-0.374      +0.319      +0.053

  566 nets on these paths, 52 over 100 um: median detour 1.02, median coupling share 0.10

The nets on these paths follow their placement spans.
Over 100 um, the routed length is 1.02 times the half-perimeter of the cells at the median (at most 1.25), and coupling is 10% of the extracted capacitance at the median (at most 0.46, on short nets).
The long read-data nets from the middle-row sample store that C4 and C5 named are not on these paths: the sample store's read data reach their registers over 16 um, since the flow holds those registers at the pins.
Two causes remain, and neither is a matter of wire geometry.

The clock tree takes 0.21 to 0.32 ns from every group.
The regenerator's symbol registers and the combiner's weight registers fan out across the engine, so launch and capture sit on branches that part near the root of the 2.8 ns tree, and the 5% derates act on the parts that are not shared.
The sample store's read data lose 0.32 ns in the same way on the macro's own branch (C6 and C7 measured this class before).
The branch metrics (``u_bm.mag_q``) lose 0.79 ns at the tree and win 0.41 ns back by the repair on global routes.

Global routing takes another 0.18 to 0.19 ns from the regenerator and combiner paths.
The design repair on global routes resized 1,049 cells, and it took cells that the timing repair at placement had sized up back down to the target slew, on paths that met at the time.
On the path from ``u_regen.sym[2][7]`` to ``u_regen.part[0].regen[13]``, ``rebuffer21639`` went from ``inv_2`` to ``inv_1`` and ``rebuffer12172`` from ``buf_2`` to ``buf_1``, each driving about 0.04 pF over 90 to 100 um.
With the same load, those two stages take 0.105 and 0.116 ns longer than at placement.

Attempts on global routes
-------------------------

Runs C9 and C10 changed only the design repair on global routes, built the layout in the main work tree with 6 threads from commit 0eba124 and the change, and were judged by ``make correlation targets``.

========================================= =========== =========== =========== ============
Figure                                    C8          C9          C10         bar
========================================= =========== =========== =========== ============
design repair on global routes            as R1.0     same        left out    --
                                                      footprint
cells resized by it                       1,049       1,046       0           --
endpoints within the window               991         988         992         1,000
offset, median (ns)                       +0.150      +0.148      +0.084      --
placement loss, p90 (ns)                  0.308       0.310       0.311       --
placement loss, largest (ns)              0.508       0.489       0.484       margin 0.42
clock-tree loss, largest (ns)             0.290       0.277       0.370       margin 0.32
fan-out limit misses, final report        0           --          4           0
========================================= =========== =========== =========== ============

C9 restricted the repair to cells of the same footprint, which changed little: the cells' Liberty gives every drive strength of a function one footprint (``IN`` for ``inv_1`` and ``inv_2``).
C9's final report was overwritten by C10 before its fan-out count was read.
C10 left the design repair out. The median offset fell by 0.064 ns, and the largest placement loss by 0.024 ns. The clock-tree loss then exceeded its margin, and four nets broke the cells' fan-out limit of 8.
Neither was kept.
C9 also moved ``u_metric2``'s SRAM clock lead to 0.882 ns, which shows how the routed lead depends on any change upstream.

What remains
------------

The window and the placement margin still miss, by the same figures as in S2 and S3.
The largest loss is set by the built clocks' derates, which placement does not see, and by the downsizing on global routes.
Geometric changes (a region for the regenerator, room at the sample store's pin edge, spacing on long buses) would act on nets that already route at their placement span with average coupling, so none was run.
The next step is to keep the timing repair's sizes through the design repair on the worst paths, and to give placement an estimate of the tree's derated branches.
Neither is done, and the stage margins were not derived again, since the tail did not come down.
