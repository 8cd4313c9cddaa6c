Margins at their causes, the engine in its outline and the clock spread: runs E20 to E23 and T13 to T16
=======================================================================================================

These runs took the derivative from release 2.1 (E18 and T12) to the layouts of release 2.2, E22 and T15.
They fix the causes that set each level's stage margins in ``closure_d2.rst``, derive both levels' margins again, and bring the engine's placed utilization and the clock spread across both levels within their targets.
Runs named E are builds of the engine and T builds of the top, each by the flow with 6 threads in a folder of its own (T13 with 3), on a copy of the working tree taken when the run started; a second seed is named ``s2`` (``PNR_SEED=2``, checked in the placer's log).
Each build was followed by ``make correlation`` at its level (runs C-E20 and so on).
FT5 is ``make flat-timing``, VM7 and VM8 ``make views-match``.
``make engine-final engine-views dual-final dual-views`` at commit c6d41c1 rebuilt E22's and T15's final DEFs exactly (checksums 0c58382b and 04cf6d41), and the flat block's final DEF is still S5's (0c017048, rebuilt by the flow of d0593b3's working tree).

``start`` and ``rst_n`` at the engine
-------------------------------------

In release 2.1 both ports held for 12% of the period after the engine's clock pin, while the top's registers that launch them see the clock with the engine's registers, 1.0 ns after the pin at fast and 2.5 ns at slow.
Their hold now counts from the mean arrival at the registers, at every corner, as every other input's does (``at_mean_arrival``, which gives a reference pin once the tree is built), and their setup still counts from the pin for the stores' root clock gate.
The reason stands in ``constraints/tic_engine_func.sdc``, the plan's budget table and the interface notes (section "Two-engine derivative", paragraph "Engine pins"); the engine's sign-off entries for both ports now read ``input_pct = [0.0, 60]`` against the pin, and the command's ``sdc`` check passed them on E22 (22 of 22 items).

E20 had the change in its first form, the setup set and the hold added.
Its route still carried 2.5 ns of delay cells on ``start`` (``hold31064`` to ``hold31067``, four ``sg13g2_dlygate4sd*`` on the way to ``cfg_table[303]``), whose hold at fast had 1.445 ns to spare on the routed layout.
The cause was in how the flow reads the constraints twice: before the tree the hold was set on the delay counted from the clock, and after the tree a ``set_input_delay`` of the setup on that same delay (no reference pin) replaced the port's other delays but kept its own stale hold; the SDC written after the tree had ``set_input_delay 0.0000 -clock clk -min`` for both ports beside the new one.
The constraints now set the hold first and add the setup with ``-add_delay``: read twice in one session, they leave only the setup from the pin and the hold from the reference register (checked with ``write_sdc`` on E20's tree).

Before the tree, the registers see the edge at the pin, where the built tree brings it 2.4 ns later at slow, so placement read the paths from both ports up to 2.7 ns worse than routed (E21: ``u_ctrl.eq_start``, placed +1.462, routed +4.160 ns; E21s2 the same) and repaired them for nothing.
Until the tree is built the setup of both ports now counts less 2.4 ns, the insertion that the placement's clock estimate takes (``CLOCK_UNSHARED``); the root gate's own path from them, beside the clock pin, is timed from the pin once the tree is built (``start`` to ``u_gate_mem.u_icg``, +0.869 ns at slow on E22).

Flat timing across both levels (FT5, E22 and T15) shows the real paths holding at every corner and mode (worst +0.071 ns at fast), and those through the two ports in particular:

========================================================= ======= =======
Worst hold, flat, functional mode (FT5 sessions), ns      fast    slow
========================================================= ======= =======
``u_dispatch.start[0]`` to ``u_engine0/cfg_table[8]``     +0.324  +1.075
``u_dispatch.start[1]`` to ``u_engine1/cfg_table[8]``     +0.343  +1.174
``u_reset_sync.stage2`` to ``u_engine0`` registers        +0.570  +1.602
``u_reset_sync.stage2`` to ``u_engine1`` registers        +0.943  +2.465
========================================================= ======= =======

The engine's high-fanout inputs
-------------------------------

``closure_d2.rst`` read ``load_valid``, ``slot_free`` and ``ob_ack`` as nets that detour 2.2 times their span once routed.
Traced on E18, the length was in the cells' places and in delay cells, not in the routes: ``ob_ack`` ran from its pin buffer at x = 548 um through an ``sg13g2_inv_8`` and an ``sg13g2_buf_8`` 350 um east to a shared ``sg13g2_nor2_2`` at x = 894 um, and its worst path to ``u_ctrl.eq_state[2]`` carried 1.07 ns of delay cells (``hold37325``, ``hold37230``, ``hold37231``) that the hold of ``start``, which reaches the same register, had asked for.
With the hold of ``start`` counted from the registers (above), E22 has no delay cell on those paths but one ``sg13g2_dlygate4sd1_1`` (0.28 ns) on ``slot_free`` to ``u_ctrl.dec_busy``.
The first cells behind ``load_valid``'s and ``ob_ack``'s pin buffers stand 124 to 178 um from them and ``slot_free``'s one load 350 um south of its own, and the nets behind the three pin buffers route at 1.01 to 1.07 times their span.
Their worst setup paths have +0.816 to +0.870 ns at slow.
They still set the engine's remaining losses, though: placement reads their fan-out to the load-data and queue registers 0.43 to 0.55 ns better than routed (``load_valid`` to ``even_data1[11]`` on E21, ``slot_free`` to ``u_ctrl.dec_busy`` on E22, ``load_valid`` to ``word_data1[38]`` on E22s2), and after the tree 0.20 to 0.47 ns.
That loss was not traced further, and nothing else was changed for these ports.

The top's round trip and its long nets
--------------------------------------

In T12 the gates that make ``u_engine0``'s ``ob_ack`` from its ``ob_req`` (``_05994_``, an ``sg13g2_nand2``, and an inverter) stood at x = 2,290 um by the output store, 1.7 mm from engine 0's pins at x = 564 and 570 um: the loop left the engine, crossed the band and came back through an ``sg13g2_buf_16`` (slack +1.937 ns at slow).
The synthesis had shared those gates with the output store's data select (the inverter's output drives seven of the write-data multiplexers), so they could not stand at both places.

The top now holds, while the global placer runs, the cells that serve the engines' pins (``PLACE_BLOCK_PIN_CELLS``, ``flow/place.tcl``), found by query from the boundary buffers:

- each register that drives engine inputs, with at most as many other loads, at the mean place of those inputs' buffers, in the rows above them: the dispatcher's 512 table entries midway between the two engines' ``start_table`` pins, and the registers of ``start`` and of the load data at or between their pins;
- each gate that drives an engine input from an output of the same engine through at most one other gate, at the two pins; where the gates also drive other pins, copies of them drive the engine's input alone (four copies on E22's views).

The cells are released to legalization after the global placement, as the SRAM DOUT registers are.
The round trip is gone: on T13 (E18's views) engine 0's acknowledge stands at its pins and its worst path starts at the arbiter's ``hold_valid`` register (+3.006 ns), and on T15 engine 0's starts there (+3.232 ns) and engine 1's at its own ``ob_req`` through the copy at its pins (+3.856 ns).
No RTL change was needed.

The band's congestion, read from the global route before and after (the router's count of congested cells and its tightest area):

================ =============== ============= ================= ==========
Layout           engine's views  congested     tightest area     wire, mm
================ =============== ============= ================= ==========
T12 (before)     E18             463           107%              2.520
T13              E18 (3 threads) 179           103%              2.816
T14              E22             1,013         113%              2.727
T14s2            E22             888           113%              2.727
T15              E22             874           113%              2.752
T15s2            E22             211           106%              2.781
================ =============== ============= ================= ==========

On E18's views the band's congestion fell, but on E22's it is larger than T12's on three of four layouts, with its tightest area at (1569.6, 2361.6) um, over the east of engine 0 in the band, where the held registers of the control ports stack; every layout routed with 0 violations at the flow's end, and the wire grew 8 to 12%.
The synthesis loss that the round trip set (2.281 ns on T8) is now set by the dispatcher's ``tag2_valid`` fan-out to the queue data registers (T14s2: 2.154 ns) and, on T13, by ``u_engine0/ob_req`` to the output store's data inputs (1.417 to 1.653 ns): synthesis times no wire, and those paths cross the band.

The clock tree
--------------

E18's tree left the builder at 0.402 ns of register spread on extracted wires and the ECO's sizing took it to 0.294 ns.
Traced on E18's routed layout: the latest registers (2.60 to 2.71 ns at slow, 36 leaf clusters) all hang from ``clkbuf_4_9_0`` at (624, 1538) um, south of ``u_sample0``'s store, whose branches go north of the store to ``clkbuf_5_20_0`` at (708, 1792) um and back south to ``clkbuf_7_104``.
Only Metal5 runs over a store, east to west, so each of those nets runs round the store's east end; on placement estimates the branch from ``clkbuf_5_20_0`` to ``clkbuf_7_104`` took 0.206 ns and routed it took 0.302 ns, and the estimates gave the whole tree 0.062 ns of spread.
The builder groups registers by distance and does not see that detour.
The ECO's sizing tries one size step a round on the latest register's branch and on the earliest's, among ``sg13g2_buf_4``, ``_8`` and ``_16``, and takes it only if the spread narrows by 5 ps: the late branch's trunk buffers were already ``sg13g2_buf_16``, and sizing one of the 36 late leaves moved the latest register by less than 5 ps, so it stopped after four sizes.

The tree's script now untangles such branches after the builder (``CTS_UNTANGLE_WINDOW``, ``flow/cts.tcl``): a tree buffer whose net to its parent would run round a store's end is hung from the nearest buffer of the same tree, outside its own subtree, that it reaches without crossing a store, that drives fewer than 8 pins, whose output comes within 0.04 ns of the parent's, and whose net is at least 50 um shorter than the one round the store (9 buffers moved on E21, 4 on E21s2).

================================== ========= ========= ========= ========= ========= =========
Register spread at slow, ns        E18       E20       E21       E21s2     E22       E22s2
================================== ========= ========= ========= ========= ========= =========
after the builder, extracted       0.402     0.359     0.227     0.189     0.263     0.263
after the ECO's sizing             0.294     0.265     0.154     0.127     0.201     0.148
================================== ========= ========= ========= ========= ========= =========

Across both levels, flat (FT5 on E22 and T15), the spread over all 18,990 ``clk`` registers is 0.209 ns at slow, from 3.122 to 3.331 ns, against the target of 0.235 ns: each engine 0.202 ns (3.122 or 3.128 to 3.324 or 3.331 ns) and the top 0.141 ns (3.127 to 3.268 ns).
``flat-timing`` passes (25 of 25 items; setup +0.875 ns, hold +0.071 ns at fast).
On E22 the latest registers are ``u_chest``'s, round (760, 1340) um west of ``u_sample1``, behind a leaf whose net to its registers takes 0.21 ns; that was not traced further.

Stage margins
-------------

Each table is the larger of two layouts' largest losses plus the spread between them, no stage keeping less than the stage after it (``make stage-margins MARGIN_OUT=...``), derived from two layouts with the fixes above and judged on two more.

==================== ============================ ============================
Figure (ns)          engine, ``clk``              top, ``clk`` / ``fe_clk``
==================== ============================ ============================
release 2.1          1.36, 1.36, 1.13             3.07/1.08, 1.75/1.08,
                                                  1.75/1.08
derived from         E21, E21s2 (margins of 2.1): T14, T14s2 (margins of 2.1,
                     0.61, 0.61, 0.48             E22's views): 2.91/0.48,
                                                  1.43/0.48, 1.00/0.42
largest losses of    E21: -0.339, 0.432, 0.200;   T14: 1.398, 1.036, 0.866;
the derivation       E21s2: -0.332, 0.518, 0.338  T14s2: 2.154, 0.651, 0.738
(synthesis,                                       (``clk``); fe_clk 0.459 and
placement, tree)                                  0.447 at placement
judges               E22, E22s2: covered          T15, T15s2: covered
largest losses of    E22: -0.682, 0.444, 0.264;   T15: 2.319, 1.086, 0.932;
the judges           E22s2: -0.639, 0.547, 0.465  T15s2: 1.733, 0.652, 0.533
==================== ============================ ============================

The engine's placement and tree margins now come from the fan-out of ``load_valid``, ``slot_free`` and ``ob_ack`` (above).
The top's synthesis margin comes from the dispatcher's paths across the band, and its placement and tree margins from the table entries' write strobes, ``u_engine0/ob_req`` to the output store and ``load_ready`` to the dispatcher's load data.
The flat block keeps the kit's table, and its layout did not change.

The engine in its frozen outline
--------------------------------

Placed in the frozen outline, the engine came to 66.1% on E20 and E21 (66.0% on E18), against the plan's 62% +-4%.
The report of placed cell area by kind (cell names of the flow's steps, E20 against E22):

=============================== ============ ============
Placed cell area, um2           E20          E22
=============================== ============ ============
synthesized logic               763,946      741,393
flip-flops (scan twins)         548,682      548,609
timing repair (rebuffer)        46,282       27,113
transition and load repair      35,497       33,488
restructuring (remap)           25,701       28,423
fan-out repair                  15,546       14,339
boundary buffers                6,666        6,666
delay cells                     602          --
total (check-place-levels)      1,459,835    1,417,700
placed utilization              66.1%        64.9%
=============================== ============ ============

The synthesis margin's upsizing (1,369,838 um2 synthesized on E20, 1,326,408 um2 on E22) and the placement's timing repair held it up; the boundary buffers and the transition limit change little, and hold cells come only after the tree.
With the level's margins derived again, E22 and E22s2 place at 64.9% and 65.0% in the frozen outline, and ``make check-place-levels`` passes both levels.
In two rows under the SRAMs the legalizer had moved one DOUT register 54 um along its row once the repair's cells stood among them (E21; 56 um on E21s2); the engine now starts them in three rows (``SRAM_REG_ROWS``), and on E22 none lies over 50 um from its pin.

Views and correlation
---------------------

VM7 (E22 and T15) leaves 61 checks over 5 ps in the 12 sessions, every one with the views the more pessimistic: ``u_engine0/ob_data[18]``'s setup, the header's engine bit that ``engine_id`` selects, by 188.4 ps at slow and 77.5 ps at fast (``TIED`` at typical), and the rest by 5.0 to 28.4 ps, at ``ob_data[17]``, ``[18]``, ``[21]``, ``[26]``, ``[28]``, ``[30]`` and ``[31]`` of both engines, ``end_error``'s setup and ``load_data0[23]``'s hold.
The one cure that ``closure_d2.rst`` left untried, output buffers whose tables have points nearer the stub's 0.013 pF, was run as E23 (E22 with ``sg13g2_buf_2`` at every output but ``load_ready``; the model's load axis then starts at 0.001 and 0.0468 pF, against 0.0017 and 0.0936 pF), T16 on E23's views, and VM8: 40 checks over 5 ps, up to 18.0 ps, all with the views the more pessimistic.
It does not close the check, and the top's flow slack fell from +0.716 ns (T15) to +0.324 ns (T16, ``u_reset_sync.stage2`` to ``u_engine1/rst_n``), so it was not taken; ``views-match`` stays listed.

The correlation windows: engine 812 and 987 of the worst 1,000 (C-E22, C-E22s2), top 825 and 945 (C-T15, C-T15s2), with the top's wire table over 10% off on Metal2.
E21 and E21s2 had 985 and 977, all but a few outside the window on the ``start`` and ``rst_n`` paths that placement read without the tree's insertion; on E22 the endpoints outside are multipliers and other logic that placement reads up to 1.10 ns worse than routed (``u_eq.u_irc.y_q[33]``, placed +1.106, routed +2.205 ns), and on T15 the dispatcher's table entries, read up to 1.09 ns better at placement than routed; neither was traced further.
Both rows stay listed in ``signoff/pending``.

Results
-------

================================== ========= ========= ========= ========= ========= =========
Figure                             E18, T12  E20       E21, T13  E21s2     E22, T15  E22s2,
                                                                                     T15s2
================================== ========= ========= ========= ========= ========= =========
engine setup, flow's ECO           +0.400    +0.163    +0.958    +0.879    +0.818    +0.080
engine hold, flow's ECO            +0.100    +0.019    +0.033    +0.064    +0.035    +0.089
engine placed utilization          66.0%     66.1%     66.1%     66.0%     64.9%     65.0%
engine register spread, ECO        0.294     0.265     0.154     0.127     0.201     0.148
engine window (of 1,000)           982       669       985       977       812       987
top setup, flow's ECO              +0.500    --        +0.655    --        +0.716    +0.812
top hold, flow's ECO               +0.060    --        +0.043    --        +0.040    +0.062
top window (of 1,000)              975       --        982       --        825       945
margins covered, engine / top      yes / yes yes / --  yes / yes yes / --  yes / yes yes / yes
================================== ========= ========= ========= ========= ========= =========

T13 is on E18's views (3 threads); T15 and T15s2 are on E22's.
The engine's and top's whole runs on E22 and T15 are SE5 and ST6 (``signoff_levels_4.rst``).

Not checked here
----------------

A first E20s2 was built again with the first seed by its correlation step, after the flow's files had changed under it, and was discarded; a first E21 and E21s2 were stopped when E20's stale hold was found.
Two first builds of T13 held 4 and 626 cells (before the copies and before registers with other loads were taken) and were discarded.
E23 and T16 were built once, with one seed, and only as the views' experiment.
The detours of the dispatcher's nets were judged by the global route's congestion, not net by net, since the repair's buffers split those nets.
