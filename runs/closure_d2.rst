Boundaries, views and stage margins of the two-engine derivative: runs E14 to E18 and T7 to T12
===============================================================================================

These runs took the derivative from release 2.0 (E12 and T5) to layouts whose engine views agree with flat timing within 5 ps at all engine pins but nine, where they are the more pessimistic, whose top models agree with both levels timed flat at every port, and whose stage margins cover each level's losses.
They also left two new misses, listed in ``signoff/pending``: the engine's placed utilization and the clock spread across both levels (below).
Runs named E are builds of the engine and T builds of the top, each by the flow with 6 threads (3 for some second seeds) in a folder of its own; a second seed is named ``s2`` (``PNR_SEED=2``).
Each build was followed by ``make correlation`` at its level (runs C-E14 and so on).
VM2 to VM6 are ``make views-match`` on an engine and the top built on its views, LM-D2 and LM-D3 ``make liberty-match-dual``.
The layouts of the release are E18 and T12; ``make engine-final engine-views dual-final dual-views`` at commit b385a72 rebuilt both final DEFs exactly (checksums 10b9bc67 and 4bfa156b).

The engine's boundary
---------------------

In E12 the port buffers of the flow stood where the placer had pulled them, a median of 32 um from their pins and up to 287 um, and ``scan_in[0]`` ran 919 um from its pin to a delay cell, since the scan ports have no cell at the pin at all when the flow buffers its ports.
The engine now buffers its own pins before the global placer runs (``flow/boundary.tcl``): one ``sg13g2_buf_2`` behind each of its 641 signal inputs and one ``sg13g2_buf_4`` ahead of each output (``sg13g2_buf_8`` on ``load_ready``, which drives 0.227 and 0.272 pF of top net in T5), placed in the rows under its pin, held FIRM and kept from repair together with the net to the pin.
The flow's own port buffering is off at this level, and the scan code hangs its chains and its ``scan_en`` tree behind the buffers.
On E14 every signal pin's net holds its buffer alone, at most 18.3 um from the pin; hold repair puts its delay cells behind the input buffers.

With this boundary, views-match on E14 and T7 (VM2) left 66 checks over 5 ps in the 12 sessions, none at an input pin but ``load_data1[9]`` (hold, -8.7 ps at slow) and ``end_error`` (setup, -5.5 ps).
Two causes remained, both on outputs:

- The engine's constraints held ``engine_id`` at 0, and its views were written so. ``u_engine1``, tied to 1, then had a path from ``u_ctrl.header_req`` to ``ob_data[18]`` that its view did not hold, and the views read it 284.6 ps early at slow. The views are now written with ``engine_id`` free (``VIEW_FREE_PORTS``), so they hold both instances' paths and can only be the more pessimistic where the tie selects a path.
- The outputs drove the top's nets straight, up to 0.136 pF on ``ob_data[21]``, and the model's clock-to-output arc read 36 to 41 ps later than flat timing at the same load, at both engines, setup and hold (VM2, VM3 on E15 and T8). The top now puts a buffer at each engine pin on its own side (``BOUNDARY_BLOCKS``): an ``sg13g2_buf_2`` driving each engine input and an ``sg13g2_buf_8`` taking each engine output, in the band's rows at the pin, 1,396 buffers at most 21 um from their pins. ``scan_en`` and ``test_mode`` stay on the top's own trees (its enable tree is built again before the clock tree), and the two ``engine_id`` pins, held at a constant, are left alone.

``views-match`` now also times the flat design with the engines' ``engine_id`` pins unconnected, as the views are written.
A pin whose views are the more pessimistic and agree with that session within 5 ps passes as ``TIED``; on T12 that is ``u_engine0/ob_data[18]``, 207 ps pessimistic at slow.
A pin counts as a loop where either session's worst path leaves the engine and comes back into it: at typical the views' worst through ``u_engine0/ob_req`` is the ``ob_req`` to ``ob_ack`` loop, which flat timing, whose worst there ends at the output store, credits with the engine's shared clock.

========================================= ====== ====== ====== ====== ======
views-match                               VM1    VM2    VM4    VM5    VM6
========================================= ====== ====== ====== ====== ======
engine and top                            E12,   E14,   E17,   E17,   E18,
                                          T5     T7     T10    T11    T12
sessions (modes x corners)                2      12     12     12     12
checks over 5 ps                          38     66     12     8      26
optimistic checks over 5 ps               11     6      0      0      0
largest difference                        +33.4  +284.6 -16.2  -16.3  -19.2
========================================= ====== ====== ====== ====== ======

(VM4 is counted with the loop rule as it now stands; its own report had 14.)

On E18 and T12 (VM6) 26 checks still miss, every one with the views the more pessimistic, by 5.1 to 19.2 ps: ``ob_data[21]``'s setup at ``u_engine1`` (19.2 ps at slow in the shift mode, 19.0 ps in the functional), ``ob_data[30]``'s hold at ``u_engine1`` (8.0 ps) and the hold of ``load_data1[2]``, ``[4]``, ``[7]``, ``[19]`` and ``[30]`` at both engines (5.1 to 7.4 ps).
On E17 and T11 (VM5) the 8 misses were all ``ob_data[30]``'s hold, up to 16.3 ps.
Two of them were traced to the model's tables:

- ``ob_data[30]``, hold, E17 and T11: the engine timed alone with the top's load at the pin (0.0125 pF) and the top's clock slew at its clock pin (0.062 ns) gives the earliest arrival 19 ps later than the model's arc, and flat timing agrees with the engine alone within 2.4 ps (both without derates). The arc is a table over the clock pin's slew with points at 0 and 0.0966 ns, and this path's delay is not linear in between: at 0.062 ns it has almost reached its value at 0.0966 ns.
- ``ob_data[21]``, setup, E18 and T12: at ``u_engine1`` the top's clock reaches the pin at 0.107 ns. The engine timed alone there, at the pin's load of 0.013 pF, gives 3.8325 ns without derates, within 3.5 ps of flat timing once derated, and interpolates linearly in the clock slew between the table's points. The model's arc at that slew and load is 15.5 ps later: its load points are 0.0018 and 0.0936 pF, and the output buffer's delay is not linear between them.

The ``load_data1`` holds were not traced one by one; they are input pins whose hold tables have the same coarse points in the clock pin's slew.
The model is the more pessimistic at every miss, so the top's timing is safe at these pins; ``views-match`` stays listed in ``signoff/pending`` with the three attempts (VM1; the boundary buffers on both sides, VM2 to VM5; VM6).
Now that the top buffers every engine pin, the engine's output buffers drive only the stub, and a buffer whose Liberty table has points near 0.01 pF (``sg13g2_buf_1`` or ``sg13g2_buf_2``) would give the model such points too; that was not tried.

The top's models
----------------

The top's functional constraints now except the setup of its scan ports, which belong to the shift mode (``doc/interface.rst``, section "Two-engine derivative"), and keep their hold.
``make scan-functional-dual`` proves on the layout's netlists that with ``scan_en`` at 0 no ``scan_in`` value reaches a register and each ``scan_out`` shows its chain's last flop.
The Liberty match replays the constraints' port exceptions on the model's side, so that a check the mode leaves untimed is untimed on both sides, and its reports list those checks.

LM-D2 (E17 and T10) and LM-D3 (E18 and T12, the hand-off of ``make handoff-dual``, run V6 in ``views_v6.rst``) pass at every corner, every stream and scan port within 5 ps:

=========================== =============== ============== ==============
Worst difference            slow            fast           typical
=========================== =============== ============== ==============
LM-D1 (E12, T5)             39.8 ps, 52     20.9 ps        29.3 ps
                            over 5 ps
LM-D2 (E17, T10)            3.4 ps          1.6 ps         2.6 ps
LM-D3 (E18, T12)            3.0 ps          1.8 ps         2.5 ps
=========================== =============== ============== ==============

Stage margins
-------------

Before deriving margins, the outliers that set each level's loss were traced with ``make correlation-tail``:

- Engine, ``start``. Its budget counts from the clock pin (it also enables the stores' clock gate at the root), so placement reads it without the registers' insertion, up to 1.4 ns pessimistic, and after the tree its hold of 12% after the pin takes delay cells at slow: on E15s2 seven of them on ``start`` to ``u_ctrl.solved[1]`` cost 1.941 ns between the tree and the route. On E16 the ``start_table[168]`` to ``cfg_table[168]`` path took 1.6 ns of delay cells, one round of hold repair after another, and kept 0.654 ns of hold slack at fast.
- Engine, ``load_valid``, ``slot_free``, ``ob_ack``: high-fanout nets from the pin's buffer that detour once routed (1,306 um for a span of 589 um to ``u_ctrl.eq_state``, detour 2.22).
- Top, synthesis: the engines' ``ob_req`` fan-out to the output store and the ``ob_req`` to ``ob_ack`` loop, which synthesis times without wire (2.281 ns on T8).
- Top, placement and tree: nets from ``u_dispatch`` to the engines' pins that detour up to 2.11 times their span, and on T10s2 the ``ob_req`` to ``ob_ack`` loop through two slew buffers that the repair after global routing put on 0.55 and 0.86 mm nets (1.097 ns).
- Top, the engines' scan outputs to ``scan_out`` (0.967 ns on T5): no longer timed for setup in the functional mode.
- Top, ``s_axis_tdata``: none of the outliers of T8 to T12 starts there.

Of these, the scan ports' budget is fixed at its cause; the ``start`` budget rests on the top and was kept, and the detours and slew buffers were not changed, so the margins carry them.
Each level now takes its own table, since the flat block's own layouts lose at most 0.403 ns at placement (runs C20 to C25) and a common table would add up to 2.6 ns to its stages.
Each table is the larger of two layouts' largest losses plus the spread between them, no stage keeping less than the stage after it (``make stage-margins MARGIN_OUT=...``).

==================== ============================ ============================
Figure (ns)          engine, ``clk``              top, ``clk`` / ``fe_clk``
==================== ============================ ============================
first derivation     E15, E15s2: 1.36, 1.36, 0.64 T8, T8s2: 2.49/0.77,
                                                  0.93/0.71, 0.93/0.71
first judges         E16, E16s2: tree not         T9, T9s2, T10 covered;
                     covered (1.018, 0.910)       T10s2 not (2.505, 1.103,
                                                  1.097)
table                E16, E16s2: 1.36, 1.36, 1.13 T10, T10s2: 3.07/1.08,
                                                  1.75/1.08, 1.75/1.08
judges               E17, E17s2, E18, E18s2       T11, T11s2, T12, T12s2
largest losses       E18: -0.312, 1.036, 0.342;   T12: 1.535, 0.755, 0.596;
(synthesis,          E18s2: -0.216, 1.096, 0.872  T12s2: 2.783, 0.918, 0.811
placement, tree)                                  (``clk``)
==================== ============================ ============================

Every judge's margins pass at every stage and clock.
The windows do not: 982 and 958 of the worst 1,000 engine endpoints (E18, E18s2) and 975 and 892 at the top (T12, T12s2) lie within 5% of the period, and the top's wire table is over 10% off on Metal2 and Metal4 in T12.
The correlation stays listed at both levels, after the three attempts of ``closure_d1.rst``.

The engine's outline
--------------------

E17 was built with the engine's own margins and boundary buffers, and the utilization rule gave it a core of 1664.16 x 2143.26 um, a die of 3,648,150 um2 against the goal of 3,559,300 um2, and a top of 3449.28 x 2664.90 um.
The engine's core is now frozen at the RTL freeze's 1646.40 x 2113.02 um, as the flat block's is; E18 fills it to 63.5% at the floorplan and to 66.0% once placed, over the 62% +-4% that ``make check-place-levels`` holds it to, for the cells that the stage margins of 1.36 ns add at synthesis and placement.
E19 gave synthesis its own margin, none, since it reads every path slower than the route, but placement's repair then added more (66.6%), and E19 was stopped after placement.
The utilization stays listed in ``signoff/pending`` as ``check-place-levels``; the top passes it.

Results
-------

================================== ========= ========= ========= ========= ========= =========
Figure                             E12, T5   E14, T7   E17, T10  E17, T11  E18, T12  E18s2,
                                                                                     T12s2
================================== ========= ========= ========= ========= ========= =========
engine setup, flow's ECO           +0.328    +0.327    +0.822    +0.822    +0.400    +0.439
engine hold, flow's ECO            +0.084    +0.069    +0.093    +0.093    +0.100    +0.083
top setup, flow's ECO              +0.943    +0.713    +0.817    +0.846    +0.500    +0.618
top hold, flow's ECO               +0.055    +0.053    +0.083    +0.073    +0.060    +0.069
engine die, um2                    3,559,272 3,559,272 3,648,150 3,648,150 3,559,272 3,559,272
views-match checks over 5 ps       38        66        12        8         26        --
liberty match, largest             39.8 ps   --        3.4 ps    --        3.0 ps    --
margins covered, engine / top      no / no   no / no   yes / yes yes / yes yes / yes yes / yes
================================== ========= ========= ========= ========= ========= =========

The first two columns give sign-off's slacks for E12 and T5 (SE3, ST3) and the flow's ECO for the others; the whole runs of E18 and T12 are SE4 and ST4 (``signoff_levels_3.rst``).

Flat timing across both levels (run FT4, ``make flat-timing`` on E18 and T12) passes setup (+0.448 ns at slow) and hold (+0.051 ns, fast, shift mode), but the ``clk`` spread over all 18,990 registers is 0.306 ns against the target of 0.235 ns (0.169 ns on E12 and T5), from ``u_engine1/u_dec.out_dec[3]`` at 3.226 ns to ``u_engine0/u_sample0.rdata[47]`` at 3.532 ns.
E18's tree left the tree builder at 0.402 ns of spread over the engine's registers, and the ECO's trunk sizing reached 0.294 ns with four sizes and then found no size that narrowed it by 5 ps (E12: 0.164 ns to 0.146 ns, E17: 0.186 ns to 0.147 ns).
The cause in the tree was not traced further; ``flat-timing`` is listed in ``signoff/pending``.
The flat block, rebuilt by the flow of each commit of these runs, gives S5's final DEF (checksum 0c017048).

Not checked here
----------------

E14's views were written with ``engine_id`` held at 0, and T7 was built on them; VM3 ran the functional mode at slow only.
E15 has E14's layout (the same final DEF) and was only given views with ``engine_id`` free.
A first T10s2 build took the placer's first seed by mistake and was discarded; the T10s2 above was built again with seed 2.
The engines' shift mode is timed by views-match with the engine's functional views, the only views it has; the top's hand-off has functional models only.
