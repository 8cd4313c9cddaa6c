Clinker-TIC releases
====================

Two products are released from this repository: the flat block ``clinker_tic`` (releases 1.x), with one engine and nine SRAM macros, and the two-engine derivative ``clinker_tic_dual`` (releases 2.x), whose engine ``tic_engine`` is laid out once and placed twice beside all 15 SRAM macros.
Each release is one commit of the repository and the layouts built from it.
Its release runs ran ``signoff run signoff/LEVEL.toml --release`` in a clean checkout of that commit beside the locked limits; a release is signed off only where the sign-off command passes and every own check passes on the same layouts with no row of ``signoff/pending`` against it.
The records named here are in ``runs/``, and the run table ``runs/runs.rst`` has a row for every run.

Flat block
----------

============ ========== ============ =============== ========================== ===============
Release      Commit     Layout       Release run     Verdict                    Signed off
============ ========== ============ =============== ========================== ===============
1.0          c48d99e    S2           R1.0            SIGNOFF PASS, 30 checks    no (correlation)
1.1          db23028    S4           R1.1c           SIGNOFF PASS               no (correlation)
1.2          7b9303d    S5           R1.2            SIGNOFF PASS, 30 checks    **yes**
1.3          8fe426c    S6           not run         whole run S6: SIGNOFF PASS no (correlation)
============ ========== ============ =============== ========================== ===============

Release 1.3
~~~~~~~~~~~

Release 1.3 carries the receiver that keeps the words it has taken across a front-end reset (commit 2ec8150); release 1.2 could lose a packet whose header the receiver held when ``fe_rst_n`` fell while the landing buffer was full, and a configuration packet lost so stayed reported as loaded.
Its layout is S6, built at 2ec8150 and again, exactly (final DEF checksum 8ef9b74d), at de86bff by the flow and wire table of S5; the records are in ``closure_d5.rst``.
It is commit 8fe426c.
The whole run S6 (``closure_d5.rst``) gave SIGNOFF PASS with 29 checks: setup +0.849 ns, hold +0.023 ns, IR drop 0.17%, 108.9 mW, 110,263 placed cells, DRC and LVS clean; every own check passes on S6 but the correlation.
No release run was made in a clean checkout for this release: the whole run S6 ran in the work tree on the layout that commit builds, and the test command's run CI15 rebuilt S6's final DEF exactly in a clean clone.
The release is not signed off: the project's own correlation check misses on the per-layer wire table (Metal2 0.799, Metal3 1.176 of the table's capacitance on S6), with the window (1,000 of 1,000) and the stage margins met; two other tables were tried, S7 and S8, and missed too, because the joint per-layer fit moves Metal2 by more than the 10% bar from one layout to the next while the nets that lie on Metal2 read the same on every layout (``signoff/pending``).

Weaknesses seen and not listed as misses: the worst hold, +0.023 ns over the 0.05 ns uncertainty, is the shift mode's ``fe_rst_n`` into ``u_fe_reset_sync.stage1`` at fast, lighter than before since ``fe_rst_n`` now reaches only the front end's synchronizer; the per-layer check judges a joint least-squares fit, which the four layouts S5 to S8 show to be unstable by about 15% on Metal2.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 7b9303d, the layout of run S5 (commit 70642e0) with the records of S5 (``signoff_s5.rst``) and of the views run V4 (``views_v4.rst``).
The release run R1.2 (``release_r12.rst``) ran in a clean checkout of 7b9303d.
Its verdict: SIGNOFF PASS, 30 checks passed (lock and record included); not applicable: frozen, rebuilt, levels, faults.
With every own check passing on S5 and no row of ``signoff/pending`` against the flat block, release 1.2 is signed off.
Against S4, the layout of 1.1, S5 has 3,436 more placed cells (111,262 against 107,826) and draws 109.3 mW against 107.8 mW, mostly for the flow's transition limit of 0.75 ns (run C24).
``make signoff`` and ``make handoff`` rebuild it from a clean checkout.

Both flow measurements of the requirements hold on S5, whose layout is that of run C24, and on C25, the same commit drawn with the placer's second seed (``correlation_c11.rst``).
Five changes took the correlation window from 985 to 1,000 of the worst 1,000 endpoints, each against a cause read on the paths:

- the design repair on global routes keeps the cells that the timing repair sized up (C11);
- the placement's timing sees the built clock tree's derates, register by register, from a fit of the tree's unshared delay against the registers' distance (C12, technology set-up);
- the repairs after placement move no cells (C16);
- scan chains are reordered by clock-tree leaf with the nearest leaf first, which removed long links on the flops' outputs (C20);
- the flow holds every net's transition to 0.75 ns, since slow edges on long wires made paths follow the wire estimate's error (C24).

The stage margins are derived from two layouts (C20, C21) as the largest loss plus the spread between them, for ``clk`` and ``fe_clk``, and judged on two more (C24, C25).
The derates' loss itself was not reduced at its cause: the fanout limit fixes the tree's levels, and non-default clock rules did not shorten the tree (plan, section "Clocking").
The window and the margins hold on two seeds of one commit, and the spread between runs (0.71 to 1.45 windows over C16 to C29) shows that another seed may not.

Closed before 1.2:

- The routed netlist is proved equal to the RTL in two proofs through the synthesized netlist (``equiv_q1.rst``).
- The final DEF keeps the keep-out's Metal1 to Metal5 obstructions, and the abstract leaves them open for the chip's process monitor (R5, V2, S2).
- The SRAM clock leads are set in an ECO stage after routing (``make eco``), on short nets behind a fixed landing buffer by each pin (R8 to R9a).
- The hand-off views, the technology set-up and the integration notes follow the S5 layout (V4).

The block has one engine and 9 SRAMs, not the planned two engines and 15 SRAMs, because the first synthesis gave 177,580 cells for two (``engine_count.rst``); a 576-timeslot site needs two blocks or the derivative.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit c48d99e, the layout of run S2, release run R1.0 in ``release_r10.rst``) passed the sign-off command but was not signed off: the correlation window (991 of 1,000 endpoints) and one SRAM clock lead (0.895 ns) missed.
Release 1.1 (commit db23028, run S4, release run R1.1c) passed the sign-off command but was not signed off, because the correlation check missed.
Its release runs were R1.1 (``release_r11.rst``), R1.1b (``release_r11b.rst``) and R1.1c (``release_r11c.rst``).

Two-engine derivative
---------------------

The derivative went through a first full pass (runs H1 to H3, ``levels_h1.rst``, whole runs SE2 and ST2 in ``signoff_levels_1.rst``), through closure (runs E1 to E13 and T1 to T6, ``closure_d1.rst``, release 2.0), through the boundary and margin work of release 2.1 (runs E14 to E19 and T7 to T12, ``closure_d2.rst``), through the margins' causes of release 2.2 (runs E20 to E26 and T13 to T18, ``closure_d3.rst``), through the SRAM leads and DOUT registers of release 2.3 (runs E27 to E30 and T19 to T20, ``closure_d4.rst``) and through the receiver change of release 2.4 (runs T21 and T22, ``closure_d5.rst``).
Its RTL was frozen at commit f67c9e5: the engine takes ``engine_id`` as an input and declares its eight scan ports, and ``clinker_tic_dual`` connects the flat block's units with two engines; the engine has not changed since, and the top's receiver changed at commit 2ec8150 (release 2.4).
The outlines, derived in the plan (section "Two-engine derivative", Outlines), are die-area goals of the locked limits: the engine 1666.56 x 2135.70 um (3,559,272 um2), the top 3413.76 x 2634.66 um (8,994,097 um2).
The band over the engines is 450 um high, not the planned 350 um, because the first top overflowed at global routing under the landing stores (run H1); the engine's outline was derived again so that the top stays at 1.3:1.

In releases 2.0 to 2.3 the flat block's layout stayed S5's (its final DEF, rebuilt by that release's flow, has checksum 0c017048), so release 1.2 stood beside it; release 2.4 comes with release 1.3.

======== ========== ============ ================ ===================================== ===================================== ===============
Release  Commit     Layouts      Flow of          Engine release run                    Top release run                       Signed off
======== ========== ============ ================ ===================================== ===================================== ===============
2.0      298333e    E12, T5      20ce44d          RE2.0: SIGNOFF PASS, 30 checks        RT2.0: SIGNOFF PASS, 31 checks        no
2.1      d7c87ee    E18, T12     b385a72          RE2.1: SIGNOFF PASS, 30 checks        RT2.1: SIGNOFF PASS, 31 checks        no
2.2      bc1c9b1    E26, T18     223c1ad          RE2.2: SIGNOFF PASS, 30 checks        RT2.2: SIGNOFF PASS, 31 checks        no
2.3      ad725e2    E30, T20     3e7beac          RE2.3: SIGNOFF PASS, 30 checks        RT2.3: SIGNOFF PASS, 31 checks        no
2.4      8fe426c    E30, T22     a2c3f50          not run                               not run                               no
======== ========== ============ ================ ===================================== ===================================== ===============

The engine's checks count lock, record and goals; the top's add levels.

Release 2.4
~~~~~~~~~~~

Release 2.4 carries the receiver that keeps the words it has taken across a front-end reset (commit 2ec8150), in the top; the engine is E30, unchanged.
Its top is T22, built at a2c3f50: T21, the first top of the new receiver, came out of routing with both engine clock pins short of the engine's insertion and nothing left to trim on their branches, and the routed trim may now lengthen the top's register tree instead (``SRAM_LEAD_TREE``), which set the pins at 2.791 and 2.765 ns and the clock spread across the levels at 0.199 ns (``closure_d5.rst``).
It is commit 8fe426c.
The whole runs (``closure_d5.rst``) gave SIGNOFF PASS at both levels: SE9 on E30 with 29 checks (setup +0.281 ns, hold +0.096 ns, IR 0.141%, 86.7 mW) and ST9 on T22 with 30, levels and goals included (setup +0.480 ns, hold +0.018 ns, IR 0.167%, 190.2 mW; both levels together 0.308%).
No release runs were made in a clean checkout for this release: the whole runs ran in the work tree on the layouts that commit builds, and the test command's run CI15 rebuilt E30's and T22's final DEFs exactly in a clean clone.
The derivative is not signed off: the correlation at both levels, the engine's views against flat timing (VM11) and the top's models against both levels flat (LM-D7, one port 6.2 ps pessimistic) miss and stand in ``signoff/pending``.

Weaknesses seen and not listed as misses: the top's worst setup through an engine pin, ``rst_n`` into ``u_engine1``'s stores' clock gate, fell from +0.588 to +0.480 ns with the 0.127 ns that the longer register tree adds, and the budgets of ``start`` and ``rst_n`` still count a fixed 2.4 ns of engine insertion against E30's 2.793 ns; the top's worst hold is the shift mode's ``fe_rst_n`` into its synchronizer at fast, +0.018 ns; the routed trim times its tree edit in place before routing and chose an ``sg13g2_buf_1`` at the head of the register tree; the weaknesses of release 2.3 stand.

Release 2.3
~~~~~~~~~~~

Release 2.3 closed on the release's own layouts the two own checks that release 2.2 had regressed, and took in the review of the partition budget of ``start`` and ``rst_n`` (``closure_d4.rst``; design review, findings B1 to B8).
The SRAM DOUT registers are fixed where the legalizer put them before any repair that follows the global placement, the routed lead trim may swap or remove a delay cell and add another in one edit, the registers behind ``start_tsc`` stand under their pins, and the engine's clock gates keep their pre-tree lead on their clock inputs only (release 2.2 had put every register behind ``u_gate`` 1.6 ns early before the tree).
In the shift mode the engine keeps 50% of the period inside, since the top's own gates lie between the tester's 40% and the engine's pins.
Its layouts are E30 and T20, built by the flow of commit 3e7beac, with the records of the runs that led to them, of the whole runs SE7 and ST7 (``signoff_levels_5.rst``) and of the hand-off views V9.
It is commit ad725e2.
The release runs (``release_r23.rst``) ran with an empty home folder, the engine first, on layouts built in that checkout, which gave E30's and T20's final DEFs exactly (381b22c5 and c578682d): RE2.3 SIGNOFF PASS with 30 checks, RT2.3 SIGNOFF PASS with 31, lock, record, goals and, at the top, levels included.
``check-place-levels``, ``levels-sram-lead`` and ``flat-timing`` pass on E30 and T20, and the first two on the engine's second seed E30s2.
The derivative is not signed off: the correlation at both levels and the engine's views against flat timing (VM10) miss and stand in ``signoff/pending``, each after three attempts; the engine's stage margins of release 2.2 do not cover E30 or E30s2.

Weaknesses seen and not listed as misses: the engine's worst setup is now a net from north of ``u_sample1`` to south of it at the store's east end, where no passage lies, routed round its west end (flat +0.281 ns); the engine's global route on E30 has 1,559 congested cells and a tightest area of 134% beside ``u_sample0`` (E30s2 183, 113%); the engine's insertion moved from 2.507 ns (E29) to 2.793 ns (E30) with the same tree cell at its root, and the budgets of ``start`` and ``rst_n`` still count a fixed 2.4 ns; the clock spread across the levels is judged at slow only, where the top's tree is balanced, and at fast the engines' registers see the edge up to 0.08 ns after the top's (design review, B7); the top's synthesis loss stays over its margin; the assertion of a core reset opens both engine clock gates asynchronously, which is argued in the plan and not checked (B5).

Release 2.2
~~~~~~~~~~~

Release 2.2 fixed the causes that set each level's stage margins where they could be, derived both levels' margins again, placed the engine within its planned utilization in the frozen outline and brought the clock spread across both levels within its target (``closure_d3.rst``).
It is commit bc1c9b1: the layouts E26 and T18, built by the flow of commit 223c1ad, with the records of the runs that led to them, of the whole runs SE6 and ST6 (``signoff_levels_4.rst``) and of the hand-off views V8.
The release runs (``release_r22.rst``) ran with an empty home folder, the engine first, on layouts built in that checkout, which gave E26's and T18's final DEFs exactly.
The derivative was not signed off: five own checks missed and stood in ``signoff/pending``: the correlation window at both levels, the engine's views against flat timing (VM9), one SRAM DOUT register 95 um from its pin and two SRAM clock leads short on E26.

Release 2.1
~~~~~~~~~~~

Release 2.1 delivered the derivative on layouts whose engine pins are buffered on both sides, whose views and models were measured at every corner and in both modes, and whose levels each take their own stage margins (``closure_d2.rst``).
It is commit d7c87ee: the layouts E18 and T12, built by the flow of commit b385a72, with the records of the whole runs SE4 and ST5 (``signoff_levels_3.rst``) and of the hand-off views V6 (``views_v6.rst``).
The release runs (``release_r21.rst``) ran with an empty home folder, the engine first.
The derivative was not signed off: four own checks missed and stood in ``signoff/pending``.

Release 2.0
~~~~~~~~~~~

Release 2.0 delivered the derivative beside the flat block of release 1.2.
It is commit 298333e: the layouts of closure, E12 and T5, built by commit 20ce44d, with the records of closure, of the whole runs SE3 and ST3 and of the hand-off views V5.
The release runs (``release_r20.rst``) ran with an empty home folder, the engine first; the checkout rebuilt both final DEFs exactly (checksums 64905ec9 and 8bf5b64d).
The derivative was not signed off: its own correlation check at both levels and the two comparisons of timing models against flat timing missed.
