Whole sign-off runs of the derivative for release 2.2
=====================================================

The layouts of ``closure_d3.rst`` were built by the flow in the build folder and judged by a whole run of the sign-off command at each level with ``--record``, the engine first.

SE5: the engine, layout of E22
------------------------------

SE5 ran ``signoff run signoff/tic_engine.toml --record`` at commit c6d41c1 on E22 (final DEF checksum 0c58382b), in 37 minutes on 9 CPUs, and failed one check:

::

  FAIL  slack        36 of 42 items passed, 200 s
        fail removal/func/slow_1p08V_125C: -1.5151 ns (at least 0), rst_n to u_chest.h_wburst[1]$_DFFE_PN0P_/RESET_B; 322 of 565 endpoints miss, by 135.6 ns in all
        fail hold/func/slow_1p08V_125C: -1.4173 ns (at least 0), start to cfg_table[131]$_DFFE_PP_/D; 580 of 17720 endpoints miss, by 424 ns in all
        fail hold/func/fast_1p32V_m40C: -0.69041 ns (at least 0), start to cfg_table[8]$_DFFE_PP_/D; 612 of 17720 endpoints miss, by 255.1 ns in all
  SIGNOFF FAIL tic_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The constraints of E22 counted ``start``'s and ``rst_n``'s setup from the clock pin and their hold from the mean register arrival.
The sign-off's timer keeps one reference for both, and took the pin for the hold too; the flow's timer had kept them apart, so the flow had repaired nothing there.
The fix and the layouts that followed, E24 to E26, are in ``closure_d3.rst``; ``sta`` on E22's netlist and parasitics gave the same -0.690 ns at fast before the fix, and +0.226 ns after it.
SE5's other 28 checks passed, DRC and LVS included, and its figures did not stand: the run's record of ``runs/signoff.csv`` was taken back.

SE6: the engine, layout of E26
------------------------------

SE6 ran ``signoff run signoff/tic_engine.toml --record`` at commit 223c1ad on E26 (final DEF checksum a226994e), in 35 minutes on 6 CPUs:

::

  PASS  slack        42 of 42 items passed, 412 s
  PASS  clocks       10 of 10 items passed, 986 s
  PASS  ir           2 of 2 items passed, 1073 s
  PASS  mutants      2 of 2 items passed, 1889 s
  PASS  lvs          11 of 11 items passed, 797 s
  PASS  drc          3 of 3 items passed, 2071 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS tic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.543 ns at slow (``slot_free`` to ``u_ctrl.eq_state[1]``), hold +0.098 ns at fast, clock skew 0.150 ns and port registers within 0.076 ns of the mean arrival (2.382 ns at slow), clock pins at typical 54 ps at worst, 86.5 mW on the two-engine workload, static IR drop 0.118%, 103,592 placed cells (88,987 synthesized, 86,612 logic cells), 66.0% utilization as the command counts it, coverage 99.1% of lines and 98.7% of branches, mutants 27 of 30 and 16 of 20, bench 15 of 15 with ``block_cycles`` 7,456 on both engines, DRC (862 rules) and LVS clean, 0 routing violations, die area 3,559,272 um2 against the goal of 3,559,300.
The run wrote the engine's 16 figures to ``runs/signoff.csv``.
Against SE4 (E18) the engine has 3,216 fewer placed cells and 0.080 points less IR drop; its worst setup path moved from ``start`` to ``slot_free``.


ST6: the top, layout of T18
---------------------------

ST6 ran ``signoff run signoff/clinker_tic_dual.toml --record`` at commit 223c1ad on T18 (final DEF checksum 536022af) with the engine as E26's views, in 26 minutes on 12 CPUs, after SE6:

::

  PASS  crossings    7 of 7 items passed
  PASS  ir           2 of 2 items passed, 696 s
  PASS  lvs          12 of 12 items passed, 1008 s
  PASS  drc          3 of 3 items passed, 1560 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic_dual: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.910 ns at slow (``u_landing1.u_mem`` to ``u_landing1.b_rdata[14]``), hold +0.053 ns, clock skew 0.102 ns and port registers within 0.055 ns of the mean arrival, clock pins at typical 55 ps at worst, 189.6 mW on the two-engine workload (each engine counted with its own run's 86.5 mW), static IR drop 0.156% to the engines' pins, fed at the top's 70 and 71 TopMetal2 pin shapes, 13,014 placed cells (7,746 synthesized) and 180,354 logic cells over both levels, coverage 98.8% of lines and 97.9% of branches, mutants 26 of 30 and 16 of 20, ``block_cycles`` 7,456 on both engines, DRC and LVS clean with the engine's GDS merged in, die area 8,994,097 um2 against the goal of 8,994,100.
The levels check read SE6's report, and ``make levels-ir`` gives 0.274% for both levels together against 3% (0.118% in the engine, share 2%; 0.156% at the top, share 1%).
The run wrote the top's figures to ``runs/signoff.csv``.


Own checks on the same layouts
------------------------------

``make levels-own-checks`` and ``make handoff-dual`` ran on E26 and T18 beside SE6 (the last three listed checks and the hand-off again once ``signoff/pending`` listed the SRAM leads).
Every check and self-test passes but five, each listed in ``signoff/pending`` with its figures and cause (``closure_d3.rst``):

- ``check-place-levels``: the engine places at 64.7%, within 62% +-4%, but ``u_sample1.rdata[41]`` stands 95 um from its SRAM pin against 50 um; the top passes.
- ``levels-sram-lead``: ``u_sample0``'s and ``u_sample1``'s clock pins lead by 0.873 and 0.847 ns against 0.9 to 1.0 ns; the other 12 SRAM pins lead by 0.923 to 0.967 ns, and the engines' clock pins by 2.498 and 2.503 ns against the engine's insertion of 2.501 ns.
- ``views-match`` (VM9): 37 checks over 5 ps, all with the views the more pessimistic, up to 30.5 ps.
- the correlation at each level (C-E26, C-T18), whose windows miss, and the top's stage margins, which do not cover T18's synthesis stage.

``flat-timing`` (FT6) passes with a ``clk`` spread of 0.182 ns over both levels, and its row left ``signoff/pending``.
``levels-hold-buffers`` passes (0.79% of the engine's cell area, 0.40% of the top's), both levels' netlists are proved equal to their RTL, and the equivalence self-tests find their broken gates.
``liberty-match-dual`` (LM-D5) passes at every corner, every port within 3.3, 1.6 and 2.6 ps at slow, fast and typical, and the hand-off V8 reads back its 15 files without fault.

