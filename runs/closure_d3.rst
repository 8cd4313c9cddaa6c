Margins at their causes, the engine in its outline and the clock spread: runs E20 to E26 and T13 to T18
=======================================================================================================

These runs took the derivative from release 2.1 (E18 and T12) to the layouts of release 2.2, E26 and T18.
They fix the causes that set each level's stage margins in ``closure_d2.rst``, derive both levels' margins again, and bring the engine's placed utilization and the clock spread across both levels within their targets.
Runs named E are builds of the engine and T builds of the top, each by the flow with 6 threads (T13 with 3), in a folder of its own on a copy of the working tree taken when the run started, or, for E24 to E26 and T17 and T18, in the build folder at a commit; a second seed is named ``s2`` (``PNR_SEED=2``, checked in the placer's log).
Each build was followed by ``make correlation`` at its level (runs C-E20 and so on).
FT5 and FT6 are ``make flat-timing``, VM7 to VM9 ``make views-match``.
E26 and T18 were built in the build folder by ``make engine-final engine-views dual-final dual-views``, E22 and T15 once there too, which gave their final DEFs exactly (checksums 0c58382b and 04cf6d41).
The flat block's final DEF is still S5's (0c017048, rebuilt by the flow of d0593b3's working tree).

``start`` and ``rst_n`` at the engine
-------------------------------------

In release 2.1 both ports held for 12% of the period after the engine's clock pin, while the top's registers that launch them see the clock with the engine's registers, 1.0 ns after the pin at fast and 2.5 ns at slow.
Their hold now counts from the mean arrival at the registers, at every corner, as every other input's does (``at_mean_arrival``, which gives a reference pin once the tree is built), and their setup still counts from the pin for the stores' root clock gate.
The reason stands in ``constraints/tic_engine_func.sdc``, the plan's budget table and the interface notes (section "Two-engine derivative", paragraph "Engine pins").
In that first form the engine's sign-off entries for both ports read ``input_pct = [0.0, 60]`` against the pin, and the command's ``sdc`` check passed them on E22 (22 of 22 items).
The release carries the later form below: both entries read ``input_pct = [0.0, 29]`` against the mean register arrival (``signoff/tic_engine.toml``), which SE6 and RE2.2 passed.

E20 had the change in its first form, the setup set and the hold added.
Its route still carried 2.5 ns of delay cells on ``start`` (``hold31064`` to ``hold31067``, four ``sg13g2_dlygate4sd*`` on the way to ``cfg_table[303]``), whose hold at fast had 1.445 ns to spare on the routed layout.
The cause was in how the flow reads the constraints twice: before the tree the hold was set on the delay counted from the clock, and after the tree a ``set_input_delay`` of the setup on that same delay (no reference pin) replaced the port's other delays but kept its own stale hold; the SDC written after the tree had ``set_input_delay 0.0000 -clock clk -min`` for both ports beside the new one.
The constraints now set the hold first and add the setup with ``-add_delay``: read twice in one session, they leave only the setup from the pin and the hold from the reference register (checked with ``write_sdc`` on E20's tree).

Before the tree, the registers see the edge at the pin, where the built tree brings it 2.4 ns later at slow, so placement read the paths from both ports up to 2.7 ns worse than routed (E21: ``u_ctrl.eq_start``, placed +1.462, routed +4.160 ns; E21s2 the same) and repaired them for nothing.
E22 counted their setup less 2.4 ns before the tree, the insertion that the placement's clock estimate takes (``CLOCK_UNSHARED``).

The whole run SE5 on E22 then failed its slack check at every corner (``signoff_levels_4.rst``):

::

  fail hold/func/slow_1p08V_125C: -1.4173 ns (at least 0), start to cfg_table[131]$_DFFE_PP_/D; 580 of 17720 endpoints miss
  fail removal/func/slow_1p08V_125C: -1.5151 ns (at least 0), rst_n to u_chest.h_wburst[1]$_DFFE_PN0P_/RESET_B; 322 of 565 endpoints miss

In the sign-off's timer a port has one input delay for each clock edge, with one reference for ``-min`` and ``-max``, so the setup counted from the pin put the hold back on the pin.
The flow's timer had kept the two apart, and E22's layout met them there.
Both ports now count setup and hold from the mean register arrival, as every other input does, and the top keeps 60% of the period from the pin less the tree's 2.4 ns at slow for their setup, 29% from the mean, so that at slow it ends where 60% from the pin would, for the stores' gate.
Timed on E22's netlist and parasitics by the sign-off's timer, the new constraints gave ``start`` +0.226 ns of hold at fast and +0.681 ns at slow, and the stores' gate +0.950 ns of setup at slow.

E24 and E25 were built so.
E25 routed with -0.309 ns at slow (the flow's ECO): the stores' gate enable hung at the end of a chain of 20 ``sg13g2_buf_16`` slew buffers on ``rst_n`` (2.8 ns), a path that the placement had read 2.4 ns too good, since before the tree both the registers and the gates see the edge at the pin.
Before the tree the two clock gates now take their lead over the registers as ideal latency, as the SRAM clock pins do (-2.4 ns on ``u_gate_mem``'s, which stands at the root, and -1.6 ns on ``u_gate``'s, 0.8 ns down the tree); timed so on E25's placement the gate's path reads -0.42 ns, and the placement's repair sees it.
On E26 the stores' gate's worst enable path has +1.123 ns at slow and the registers' gate's +1.884 ns, both from ``start``.

Flat timing across both levels on the release's layouts (FT6, E26 and T18) shows the real paths holding at the slow and fast corners in both modes (worst +0.050 ns at fast).
FT6 lists only the five worst paths of each check, none of them through the two ports.
The table below gives those ports' worst holds as the top's sign-off ST6 timed them with the engines as their views (a later flat run at the same corners matched them within 1 ps):

========================================================= ======= =======
Worst hold, functional mode (ST6, engines by views), ns    fast    slow
========================================================= ======= =======
``u_dispatch.start[0]`` to ``u_engine0``                  +0.308  +1.033
``u_dispatch.start[1]`` to ``u_engine1``                  +0.359  +1.188
``u_reset_sync.stage2`` to ``u_engine0`` registers        +0.961  +2.625
``u_reset_sync.stage2`` to ``u_engine1`` registers        +0.959  +2.528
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
T17s2            E26             261           114%              2.881
T18              E26             198           106%              2.882
T18s2            E26             169           105%              2.845
================ =============== ============= ================= ==========

The count of congested cells fell on the release's tops (T18 198, T18s2 169, against T12's 463) and on T13, but rose on three of four tops on E22's views (874 to 1,013), whose tightest area lay at (1569.6, 2361.6) um, over the east of engine 0, where the held registers of the control ports stack; the tightest area stays between 103% and 114%.
Every layout routed with 0 violations at the flow's end, and the wire grew 8 to 14%.
The synthesis loss that the round trip set (2.281 ns on T8) is now set by the dispatcher's own paths across the band, which synthesis times without wire (``tag2_valid`` to the queue data registers, 2.125 ns on T18; ``queue_read`` to the write data, 1.818 ns on T17), and, after placement, by the table entries' write strobes (``table_write[7]`` to ``table_entries[475]``, 1.125 ns on T17) and ``u_engine0/ob_req`` to the output store's data inputs (0.605 ns on T18).

The clock tree
--------------

E18's tree left the builder at 0.402 ns of register spread on extracted wires and the ECO's sizing took it to 0.294 ns.
Traced on E18's routed layout, the latest registers (2.60 to 2.71 ns at slow, 36 leaf clusters) all hang from ``clkbuf_4_9_0`` at (624, 1538) um, south of ``u_sample0``'s store, whose branches go north of the store to ``clkbuf_5_20_0`` at (708, 1792) um and back south to ``clkbuf_7_104``.
Only Metal5 runs over a store, east to west, so each of those nets runs round the store's east end.
On placement estimates the branch from ``clkbuf_5_20_0`` to ``clkbuf_7_104`` took 0.206 ns and routed it took 0.302 ns, and the estimates gave the whole tree 0.062 ns of spread.
The builder groups registers by distance and does not see that detour.
The ECO's sizing tries one size step a round on the latest register's branch and on the earliest's, among ``sg13g2_buf_4``, ``_8`` and ``_16``, and takes it only if the spread narrows by 5 ps.
The late branch's trunk buffers were already ``sg13g2_buf_16``, and sizing one of the 36 late leaves moved the latest register by less than 5 ps, so it stopped after four sizes.

The tree's script now untangles such branches after the builder (``CTS_UNTANGLE_WINDOW``, ``flow/cts.tcl``).
A tree buffer whose net to its parent would run round a store's end is hung from the nearest buffer of the same tree, outside its own subtree, that it reaches without crossing a store, that drives fewer than 8 pins, whose output comes within 0.04 ns of the parent's, and whose net is at least 50 um shorter than the one round the store (9 buffers moved on E21, 4 on E21s2).

================================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Register spread at slow, ns        E18    E20    E21    E21s2  E22    E22s2  E24    E25s2  E26    E26s2
================================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
after the builder, extracted       0.402  0.359  0.227  0.189  0.263  0.263  0.246  0.277  0.252  0.325
after the ECO's sizing             0.294  0.265  0.154  0.127  0.201  0.148  0.176  0.231  0.149  0.196
================================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Across both levels, flat (FT5 on E22 and T15), the spread over all 18,990 ``clk`` registers was 0.209 ns at slow, each engine 0.202 ns and the top 0.141 ns.
On the layouts of the release (FT6 on E26 and T18) it is 0.182 ns, from 3.261 to 3.442 ns, against the target of 0.235 ns: each engine 0.158 ns and the top 0.107 ns.
``flat-timing`` passes there (25 of 25 items; setup +0.910 ns at slow, hold +0.050 ns at fast in the shift mode).
E25s2's tree came to 0.231 ns in the engine alone, and E26s2's to 0.196 ns, so the target holds for these layouts by the ECO's sizing and not with room.

Stage margins
-------------

Each table is the larger of two layouts' largest losses plus the spread between them, no stage keeping less than the stage after it (``make stage-margins MARGIN_OUT=...``).
It is derived from two layouts built with the table before it and judged on two more built with it.

=================== ============================== ==============================
Figure (ns)         engine, ``clk``                top, ``clk`` / ``fe_clk``
=================== ============================== ==============================
release 2.1         1.36, 1.36, 1.13               3.07/1.08, 1.75/1.08, 1.75/1.08
first table         0.61, 0.61, 0.48 from E21,     2.91/0.48, 1.43/0.48, 1.00/0.42
                    E21s2                          from T14, T14s2
its judges          E22, E22s2 covered; E24        T15, T15s2 covered; T17 not
                    covered, E24s2 not (tree       (tree 1.111 on ``clk``,
                    0.523)                         placement 0.511 on ``fe_clk``)
table of the        0.82, 0.82, 0.82 from E24,     1.99/0.71, 1.63/0.71, 1.55/0.71
release             E24s2                          from T17, T17s2
its judges          E25, E25s2, E26, E26s2         T18 not (synthesis 2.125 on
                    covered                        ``clk``), T18s2 covered
=================== ============================== ==============================

E24 and E24s2 carry the constraints that SE5 asked for, and the top's T17 and T17s2 stand on E26's views.
The engine's placement and tree losses come from the fan-out of ``load_valid``, ``slot_free`` and ``ob_ack`` (section "The engine's high-fanout inputs"; ``load_valid`` to ``even_data0[2]``, 0.523 ns after the tree on E24s2), and on E25 from a multiplier of the least-squares unit (``u_ls.lstar[0]`` to ``u_ls.mul[0].low[20]``, 0.709 ns at placement).
The top's come from the dispatcher (section "The top's round trip and its long nets") and, on ``fe_clk``, from the landing pointers to the landing stores.
The top's synthesis loss moves by up to 0.5 ns from one layout to the next (1.646 to 2.319 ns on T14 to T18s2), and T18's exceeds its table, so the top's table is not covered on the release's own layout, which stays listed with the top's correlation.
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

The synthesis margin's upsizing (1,369,838 um2 synthesized on E20, 1,326,408 um2 on E22) and the placement's timing repair held it up.
The boundary buffers and the transition limit change little, and hold cells come only after the tree.
With the level's margins derived again the engine places at 64.7% to 65.6% (E22 to E26s2), and at 64.7% on E26, the release's layout.

In two rows under the SRAMs the legalizer had moved one DOUT register 54 um along its row once the repair's cells stood among them (E21; 56 um on E21s2).
The engine now starts them in three rows (``SRAM_REG_ROWS``), and on E22, E22s2, E24 to E25s2 and E26s2 none lies over 50 um from its pin.
On E26 one does, ``u_sample1.rdata[41]`` at 95 um: the placement's timing repair moved it 72 um south after the global placement had released it.
``make check-place-levels`` therefore fails on the release's layout, and stays listed.

Views and correlation
---------------------

VM7 (E22 and T15) left 61 checks over 5 ps in the 12 sessions, every one with the views the more pessimistic, and VM9 on the release's layouts (E26 and T18) leaves 37, all the more pessimistic, by 5.0 to 30.5 ps (``ob_data[21]``'s setup at both engines, the hold of five other ``ob_data`` pins and ``u_engine1/ob_ack``'s hold at typical).
The one cure that ``closure_d2.rst`` left untried, output buffers whose tables have points nearer the stub's 0.013 pF, was run as E23 (E22 with ``sg13g2_buf_2`` at every output but ``load_ready``; the model's load axis then starts at 0.001 and 0.0468 pF, against 0.0017 and 0.0936 pF), T16 on E23's views, and VM8.
VM8 left 40 checks over 5 ps, up to 18.0 ps, all with the views the more pessimistic (VM7: up to 188.4 ps, at ``u_engine0/ob_data[18]``, the header's engine bit).
It does not close the check, and the top's flow slack fell from +0.716 ns (T15) to +0.324 ns (T16, ``u_reset_sync.stage2`` to ``u_engine1/rst_n``), so it was not taken, and ``views-match`` stays listed.

The hand-off of E22 and T15 (V7, ``make handoff-dual``) read back without fault, and its models agreed with both levels flat within 2.9 ps at every port and corner (LM-D4).
The release's are V8 and LM-D5 (``signoff_levels_4.rst``).

The correlation windows on the release's layouts: engine 961 and 959 of the worst 1,000 (C-E26, C-E26s2), top 933 and 914 (C-T18, C-T18s2), with the top's wire table over 10% off on Metal2.
E24 had 996.
On E26 the endpoints outside are the configuration registers that ``start`` loads (``cfg_table``, ``cfg_tag``), which placement reads up to 1.08 ns worse than routed.
On T18 they are the output store's data inputs from ``u_engine0/ob_req``, read up to 0.61 ns better at placement than routed.
Neither was traced further.
Both rows stay listed in ``signoff/pending``.

Results
-------

================================== ========= ========= ========= ========= ========= =========
Figure                             E18, T12  E22, T15  E24       E25, --   E26, T18  E26s2,
                                                                                     T18s2
================================== ========= ========= ========= ========= ========= =========
engine setup, flow's ECO           +0.400    +0.818    +0.736    -0.309    +0.461    +0.263
engine hold, flow's ECO            +0.100    +0.035    +0.065    +0.076    +0.035    +0.053
engine placed utilization          66.0%     64.9%     64.9%     65.6%     64.7%     64.8%
engine register spread, ECO        0.294     0.201     0.176     0.165     0.149     0.196
engine window (of 1,000)           982       812       996       906       961       959
engine margins covered             yes       yes       yes       yes       yes       yes
top setup, flow's ECO              +0.500    +0.716    --        --        +0.893    +0.862
top hold, flow's ECO               +0.060    +0.040    --        --        +0.092    +0.080
top window (of 1,000)              975       825       --        --        933       914
top margins covered                yes       yes       --        --        no        yes
================================== ========= ========= ========= ========= ========= =========

E24s2 (+0.071 ns, 0.171 ns spread, 923 in the window) and E25s2 (+0.381 ns, 0.231 ns, 985) are the second seeds of E24 and E25, and T17 (+0.686 ns, window 752, margins not covered) and T17s2 (+0.879 ns, 855) the tops that set the top's table, on E26's views.
E26 and T18 are the release's layouts, built in the build folder at commit 223c1ad (final DEF checksums a226994e and 536022af).
The whole runs on them are SE6 and ST6 (``signoff_levels_4.rst``).

Not checked here
----------------

A first E20s2 was built again with the first seed by its correlation step, after the flow's files had changed under it, and was discarded, and a first E21 and E21s2 were stopped when E20's stale hold was found.
Two first builds of T13 held 4 and 626 cells (before the copies and before registers with other loads were taken) and were discarded.
E23 and T16 were built once, with one seed, and only as the views' experiment.
The detours of the dispatcher's nets were judged by the global route's congestion, not net by net, since the repair's buffers split those nets.
The engine's remaining losses on ``load_valid``, ``slot_free`` and ``ob_ack``, E26's moved DOUT register and the spread of E26s2's tree were not traced to their causes.
