The receiver across a front-end reset: runs S6 to S8, T21 and T22
===================================================================

These runs took both products to the receiver that keeps its taken words across a front-end reset (commit 2ec8150): the flat block from S5 to S6, and the derivative's top from T20 to T22 on the unchanged engine E30.
Each layout was built by the flow in the build folder of the main work tree with 6 threads (the top's T22 with 3), from committed files: S6 at 2ec8150, S7 at 6e0eece, S8 at 8becf96, T21 at 2ec8150 and T22 at a2c3f50.
Each build was followed by ``make correlation`` at its level (runs C-S6 and so on) and by the sign-off command's timing checks alone (``signoff run ... --only slack,electrical``).

The change and the bench
------------------------

The receiver held up to four taken words in its queue and input register while a full landing buffer stopped its parser, and the front-end reset cleared them: a packet whose header was among them left no trace.
The bench has two new cases, ``fe_reset_full`` and ``fe_reset_passes`` (verification plan, section "Runs"), first run as six lines of their own at seeds 1, 3 and 4 with one engine and with two.
On the simulator with the receiver as it was before the change every one of those twelve lines failed, for example:

::

  fe_reset_full, seed 1, one engine:
    ERROR block 2 (workload block 1, tag 518f), cut by the front-end reset with its header taken, never came out
  fe_reset_passes, seed 1, one engine:
    ERROR block 2 (passes block 8) header a753518f: ... passes 2 error 0 loaded 1 llrs 334,
          expected ... passes 3 error 0 loaded 1 llrs 334

The sign-off command allows twelve bench runs, and its design check failed the eighteen lines (``bench/runs: 18 runs (at most 12)``, in the first S6 and ST8 runs), so the fe_reset run now ends with both cases four times each, one short-block length each time (commit d879a32), and the lists are the twelve lines they were.
Both fe_reset lines fail on the receiver before the change with one engine and with two, in every repetition, and with the change all twelve lines of each product pass on the simulator and in Verilator, with the port rule on ``m_axis_tvalid`` narrowed to one cycle (commit b597f2d) as well.
The sign-off's bench runs them again (S6, ST9 below).

The engine is not changed: the flow rebuilt E30's final DEF exactly (checksum 381b22c5), and ``make tic_engine-correlation`` on it gives C-E30's figures again (913 of the worst 1,000 endpoints in the window, placement and tree losses 1.140 and 1.079 ns against 0.82).

The flat block: S6, S7 and S8
-----------------------------

S6 is the flat block of the new RTL with the flow and constraints of S5.
Its placement moved (compare ``layout_s6.png`` with ``layout.png``); its flow ended at +0.92 ns, and the sign-off's timing checks gave setup +0.849 ns and hold +0.023 ns.
The worst hold is the shift mode's ``fe_rst_n`` into ``u_fe_reset_sync.stage1`` at fast: ``fe_rst_n`` now reaches only the front end's synchronizer, the core's copy having given way to ``u_rx_drained_sync``, so its input net is lighter.

``make correlation`` on S6 met the window (1,000 of 1,000, the farthest at 0.85 windows) and the stage margins, but not the per-layer table:

::

  layer      wire   C table     C fit  C ratio ...   nets  C ext/est
  Metal2    19.1%    0.1790    0.1429    0.799 ...  25450      0.818  over tolerance
  Metal3    33.2%    0.1720    0.2023    1.176 ...  20790      1.158  over tolerance
  Metal4    22.8%    0.1564    0.1694    1.083 ...   2368      1.027
  Metal5    24.9%    0.1569    0.1619    1.032 ...   2035      1.006
  FAIL layer_rc    every judged layer's fit within 10% of the table (over: Metal2 Metal3)

S5, rebuilt by the same flow at the commit before the change (final DEF 0c017048, its own), reads 0.939 and 1.073 there and passes.
Two tables were then tried, each a new layout of the same RTL:

============================ ============ ============ ============ ============
Figure                       C-S5         C-S6         C-S7         C-S8
============================ ============ ============ ============ ============
table                        S5's         S5's         mean of S5   S6's fit
                                                       and S6 fits
Metal2 fit, of the table     0.939        **0.799**    **0.833**    **0.867**
Metal3 fit, of the table     1.073        **1.176**    **1.101**    1.027
Metal2 fit, of nominal       1.196        1.018        0.922        0.882
Metal2 nets, of nominal      1.047        1.042        1.041        1.044
window (of 1,000)            1,000        1,000        **999**      **999**
stage margins                covered      covered      covered      covered
============================ ============ ============ ============ ============

"Metal2 nets" are the nets with 80% or more of their wire on Metal2, extracted over estimated, times the table.
The fit is one least-squares solution over all routed nets and all layers; from one layout to the next it trades Metal2 against Metal3 by more than the 10% bar, while the nets that lie on Metal2 read 1.04 to 1.05 times the rules' nominal capacitance on every layout.
No one table held two layouts, so the flat block keeps S5's table and S6's layout, and ``signoff/pending`` lists its correlation with these three attempts.
S7's and S8's tables were withdrawn (commit de86bff); S8's one endpoint outside the window was ``u_engine0.u_regen.sym[0][3]`` (placed 1.161, routed 1.578 ns).

The flow rebuilt S6 exactly at de86bff (checksum 8ef9b74d), which is the layout signed off below.

The top: T21 and T22
--------------------

T21, the top of the new RTL on E30's views, ended its flow at +0.68 ns, and the sign-off's timing checks gave setup +0.587 ns and hold +0.018 ns (the same ``fe_rst_n`` hold as S6's).
Two own checks failed on it:

::

  FAIL spread        func slow: 18990 clk registers, latest arrival 3.331 (u_tx.tag1_last) to 3.603 ns
                     (u_engine1/u_ls.mul[4].low[22]), spread 0.272 ns, limit 0.235 ns
  FAIL block_lead    clinker_tic_dual: u_engine0/clk leads by 2.681 ns, tic_engine insertion 2.793 ns (within 0.1 ns)
  FAIL block_lead    clinker_tic_dual: u_engine1/clk leads by 2.656 ns, tic_engine insertion 2.793 ns (within 0.1 ns)

Each engine's clock pin hangs from the clock port through an ``sg13g2_buf_16``, a net of 1,155 um (1,388 um for ``u_engine1``), the landing ``sg13g2_buf_4`` and the pin's ``sg13g2_buf_8``, and arrives at 0.719 and 0.743 ns; the top's register tree starts behind four delay cells (2.14 ns) and reaches the registers at 3.331 to 3.428 ns.
On global routes the trim had set the engine pins' leads to 2.745 and 2.912 ns; on the first routed round they read 2.466 and 2.520 ns.
The routed trim took out each branch's last buffer and sized its pin buffer (2.681 and 2.656 ns), and then found no edit: no delay cell was left on either branch, and it edits nothing ahead of the landing buffer, so that no long wire is routed again.
The top's registers thus came 0.11 ns before the engines' on average.

Where a level sets ``SRAM_LEAD_TREE`` (the top), a partition pin that its own branch leaves more than the window short now makes the routed trim lengthen the register tree behind the port, by the least such shortfall, with the cell that timed in place comes nearest (commit a2c3f50).
T22 is T21's route with that trim:

::

  cts: routed round 0, 6 pins off the lead by over 0.030 ns, the worst by 0.327 ns, 0 router violations
  cts: partition pins short by 0.230, 0.136 ns with no edit left; register tree sg13g2_buf_1 added, 0.127 ns later
  cts: routed round 1, 2 pins off the lead by over 0.030 ns, the worst by 0.123 ns, 0 router violations
  cts: u_engine0/clk leads by 2.670 ns; sram_clk_40 (sg13g2_buf_2) taken out, sram_clk_3 made sg13g2_buf_8 foretells 2.791 ns
  cts: routed round 2, 0 pins off the lead by over 0.030 ns, the worst by 0.028 ns, 0 router violations

============================================ ============ ============
Figure                                       T21          T22
============================================ ============ ============
flow's worst setup slack, ns                 +0.68        +0.57
sign-off timing checks: setup, hold, ns      +0.587,      +0.480,
                                             +0.018       +0.018
engine pin leads, ns (2.793 within 0.1)      **2.681**,   2.791,
                                             **2.656**    2.765
store pin leads, ns (0.9 to 1.0)             0.934 to     0.934 to
                                             0.962        0.949
top registers' arrival at slow, ns           3.331 to     3.446 to
                                             3.428        3.543
clock spread over both levels, ns (0.235)    **0.272**    0.199
setup through ``u_engine1/rst_n``, ns        +0.588       +0.480
correlation window (of 1,000)                951          981
synthesis-stage loss, ns (margin 1.99)       2.309        2.213
============================================ ============ ============

T22's final DEF has the checksum 327f34f8.
On T22 ``make flat-timing`` passes (setup +0.281 ns, hold +0.302 ns at slow, +0.085 ns at fast and +0.014 ns in the shift mode at fast), ``make levels-sram-lead`` passes 14 of 14 items, ``make check-place-levels`` passes, and ``make levels-own-checks`` ends with only its listed misses: ``views-match`` (run VM11: 46 checks over 5 ps, all with the views the more pessimistic, 5.6 to 23.9 ps, on the pins of VM10) and both levels' correlation (C-E30 as above; C-T22 981 in the window, the Metal2 table over 10% at 0.766, the synthesis stage's loss 2.213 ns against 1.99).
The top's worst setup through an engine pin is ``u_reset_sync.stage2`` to ``u_engine1``'s stores' clock gate, +0.480 ns: the tree lengthened by 0.127 ns comes off it.

Sign-off
--------

The whole runs ran in the work tree at commit 8fe426c, each on the layout that commit builds, with ``--record``.

S6, the flat block, ``signoff run signoff/clinker_tic.toml --record``, 62 minutes on 10 CPUs, of which the DRC took 61:

::

  PASS  lock, design, size, bench, placement, structure, antenna, grid, crossings, coverage, equiv,
        parasitics, electrical, slack, corners, macros, exceptions, constrained, clocks, sdc, power,
        gatesim, routing, mutants, ir, lvs, rtl, drc, goals
  figures: setup_slack_ns=0.848823 hold_slack_ns=0.022584 placed_cells=110263 synth_cells=97720
           power_mw=108.856 ir_drop_pct=0.16725 lines_percent=98.72 branches_percent=98.02
           mutants_percent=93.3 control_mutants_percent=80.0 bench_block_cycles=7456 bench_paced_block_cycles=8207
  SIGNOFF PASS clinker_tic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_engine0.u_eq.u_irc.y_pos[0]`` to ``res_q[7]`` (+0.849 ns), and the worst hold the shift mode's ``fe_rst_n`` into ``u_fe_reset_sync.stage1`` at fast (+0.023 ns).
Two earlier S6 runs did not finish: the first was stopped once its design check had failed the bench's eighteen lines, and the second, beside the top's run, was killed by the kernel when the two runs' DRC decks ran out of memory together; S6 then ran with the machine shared only with SE9 and CI15.

SE8, the engine on E30, 48 minutes on 6 CPUs: SIGNOFF PASS with 29 checks, every figure as SE7's (setup +0.281 ns, hold +0.096 ns, IR 0.141%, 86.7 mW) but the paced block, which now takes 8,207 cycles.
While SE8 ran, a make target rebuilt the engine's final stage from its unchanged database: the same DEF (381b22c5), but a GDS and SPEF files written anew.
The top's run ST8 then stopped at LVS, since the engine's GDS was no longer the one SE8 had judged (``nothing shows that this macro is clean``), and the engine was judged again on the present files as SE9.

SE9, the engine on E30 with the present files, 62 minutes beside S6 on 5 CPUs and then on 15: SIGNOFF PASS with 29 checks, every figure as SE8's (setup +0.281 ns, hold +0.096 ns, IR 0.141%, 86.7 mW, coverage 99.1% and 98.7%, mutants 27 of 30 and 16 of 20, 103,904 placed cells).

ST9, the top on T22 with the engines as E30's views, after SE9, 34 minutes on 15 CPUs, of which the DRC took 31:

::

  PASS  lock, size, design, structure, placement, crossings, antenna, grid, parasitics, bench, equiv,
        electrical, slack, corners, rtl, clocks, constrained, sdc, exceptions, gatesim, macros, coverage,
        power, routing, ir, lvs, mutants, drc, levels, goals
  figures: setup_slack_ns=0.479777 hold_slack_ns=0.017656 placed_cells=12893 power_mw=190.199
           ir_drop_pct=0.167 lines_percent=98.78 branches_percent=98.12 mutants_percent=86.7
           control_mutants_percent=80.0 bench_block_cycles=7456 bench_paced_block_cycles=8207
  SIGNOFF PASS clinker_tic_dual: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst setup is ``u_reset_sync.stage2`` to ``u_engine1/rst_n`` (+0.480 ns), and its worst hold the shift mode's ``fe_rst_n`` into ``u_fe_reset_sync.stage1`` at fast (+0.018 ns); its levels check read SE9's report.
``make levels-ir`` gives 0.141% in the engine and 0.167% at the top, 0.308% together against 3%.
In the bench of ST9 the paced run's block sent without gaps, a CS-3 block with three passes sent at stream rate to an idle engine, took 7,699 cycles, and the workload 7,456 at most on each engine.

The test command ran as CI15 on a clean clone of 8fe426c with an empty home folder and passed (exit 0) in 44 minutes 3 seconds, beside S6 and SE9; it rebuilt the final DEFs of S6, E30 and T22 exactly (8ef9b74d, 381b22c5, 327f34f8), and of its own checks only the listed ones failed (``views-match``, both levels' correlation and the flat block's).

Pictures
--------

.. image:: layout_s6.png

.. image:: layout_t22.png

``layout_s6.png`` is the flat block's S6 and ``layout_t22.png`` the top of T22 with the engines as their abstracts (``make pictures``, ``make dual-pictures``, scaled as ``runs/runs.rst`` says).
