Whole sign-off runs of the derivative for release 2.3
=====================================================

The layouts of ``closure_d4.rst``, E30 and T20, were built by the flow in the build folder at commit 3e7beac and judged by a whole run of the sign-off command at each level with ``--record``, the engine first.

SE7: the engine, layout of E30
------------------------------

SE7 ran ``signoff run signoff/tic_engine.toml --record`` at commit 130e16e on E30 (final DEF checksum 381b22c5), in 41 minutes on 6 CPUs:

::

  PASS  slack        42 of 42 items passed, 305 s
  PASS  clocks       10 of 10 items passed, 803 s
  PASS  sdc          22 of 22 items passed, 804 s
  PASS  lvs          11 of 11 items passed, 861 s
  PASS  ir           2 of 2 items passed, 1317 s
  PASS  mutants      2 of 2 items passed, 2135 s
  PASS  drc          3 of 3 items passed, 2464 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS tic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.281 ns at slow (``u_ls.state[3]`` to ``u_ls.mul[6].high[22]``, the net round ``u_sample1``'s west end of ``closure_d4.rst``), hold +0.096 ns at fast (``start_table[23]`` to ``cfg_table[23]``), clock skew 0.166 ns and port registers within 0.063 ns of the mean arrival (2.667 ns at slow), clock pins at typical 65 ps at worst, 86.7 mW on the two-engine workload, static IR drop 0.141%, 103,904 placed cells (90,779 synthesized, 88,569 logic cells), 66.5% utilization as the command counts it, coverage 99.1% of lines and 98.7% of branches, mutants 27 of 30 and 16 of 20, bench 15 of 15 with ``block_cycles`` 7,456 on both engines, DRC (862 rules) and LVS clean, 0 routing violations, die area 3,559,272 um2 against the goal of 3,559,300.
The ``sdc`` check passed the shift mode's entries of 50% outside.
The run wrote the engine's 16 figures to ``runs/signoff.csv``.
Against SE6 (E26) the engine has 312 more placed cells and 0.023 points more IR drop, and its worst setup fell from +0.543 to +0.281 ns.

ST7: the top, layout of T20
---------------------------

ST7 ran ``signoff run signoff/clinker_tic_dual.toml --record`` at commit 0140a62 on T20 (final DEF checksum c578682d) with the engine as E30's views, in 31 minutes on 12 CPUs, after SE7:

::

  PASS  crossings    7 of 7 items passed, 16 s
  PASS  slack        48 of 48 items passed, 65 s
  PASS  sdc          23 of 23 items passed, 82 s
  PASS  ir           2 of 2 items passed, 634 s
  PASS  lvs          12 of 12 items passed, 1094 s
  PASS  drc          3 of 3 items passed, 1686 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic_dual: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.552 ns at slow (``u_reset_sync.stage2`` to ``u_engine1/rst_n``, the engine's view of the path to its stores' clock gate; FT7 times the same path flat at +0.552 ns), hold +0.060 ns at fast in the shift mode (``fe_rst_n`` to ``u_fe_reset_sync.stage1``), clock skew 0.112 ns and port registers within 0.065 ns of the mean arrival, clock pins at typical 57 ps at worst, 190.2 mW on the two-engine workload (each engine counted with its own run's 86.7 mW), static IR drop 0.137% to the engines' pins, fed at the top's 70 and 71 TopMetal2 pin shapes, 13,157 placed cells (7,748 synthesized) and 184,278 logic cells over both levels, coverage 98.8% of lines and 97.9% of branches, mutants 26 of 30 and 16 of 20, ``block_cycles`` 7,456 on both engines, DRC and LVS clean with the engine's GDS merged in, die area 8,994,097 um2 against the goal of 8,994,100.
The levels check read SE7's report, and ``make levels-ir`` gives 0.277% for both levels together against 3% (0.141% in the engine, share 2%; 0.137% at the top, share 1%).
The run wrote the top's figures to ``runs/signoff.csv``.
Against ST6 (T18) the worst setup moved from the landing store's read data (+0.910 ns) to ``rst_n`` at ``u_engine1`` (+0.552 ns).
That path ends at the stores' clock gate at the engine's clock root and starts at a top register that sees the clock with the engine's registers, so its slack falls as the engine's insertion grows: E30's (2.793 ns) is 0.29 ns longer than E26's, while the budget of ``rst_n`` counts a fixed 2.4 ns (design review, B1).

Own checks on the same layouts
------------------------------

``make levels-own-checks`` and ``make handoff-dual`` ran on E30 and T20 beside SE7.
Every check and self-test passes but the listed ones of ``signoff/pending`` (``closure_d4.rst``):

- ``views-match`` (VM10): 54 checks over 5 ps, all with the views the more pessimistic, up to 24.0 ps.
- the correlation at each level (C-E30 and C-E30s2, C-T20 and C-T20s2), whose windows miss, the engine's stage margins, which do not cover E30 or E30s2, and the top's, which do not cover the synthesis stage.

``check-place-levels`` passes both levels (the farthest DOUT register 24.8 um from its pin in the engine), ``levels-sram-lead`` passes all 14 items, and ``flat-timing`` (FT7) passes with a ``clk`` spread of 0.182 ns over both levels and lists the worst paths through each engine's ``start`` and ``rst_n``; its self-test now also sees the check fail a session without such a path.
``levels-hold-buffers`` passes (0.73% of the engine's cell area, 0.40% of the top's), both levels' netlists are proved equal to their RTL, and the equivalence self-tests find their broken gates.
``liberty-match-dual`` (LM-D6) passes at every corner, every port within 2.3, 1.6 and 2.1 ps at slow, fast and typical, and the hand-off V9 reads back its 15 files without fault.
