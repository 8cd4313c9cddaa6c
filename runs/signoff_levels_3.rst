Whole sign-off runs of the derivative on E18 and T12
====================================================

The layouts of ``closure_d2.rst``, E18 and T12, built by the flow at commit b385a72 in the build folder (final DEF checksums 10b9bc67 and 4bfa156b), were judged by a whole run of the sign-off command at each level with ``--record``, the engine first, each on 12 CPUs beside the derivative's own checks on three others.

SE4: the engine, layout of E18
------------------------------

SE4 ran ``signoff run signoff/tic_engine.toml --record`` at commit b385a72 on the engine's E18 layout, in 39 minutes 44 seconds:

::

  PASS  slack        42 of 42 items passed, 232 s
  PASS  clocks       10 of 10 items passed, 460 s
  PASS  ir           2 of 2 items passed, 753 s
  PASS  mutants      2 of 2 items passed, 820 s
  PASS  lvs          11 of 11 items passed, 866 s
  PASS  drc          3 of 3 items passed, 2374 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS tic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.423 ns at slow (``start`` to ``u_ctrl.pass[0]``), hold +0.100 ns at fast, recovery +0.496 ns, port registers within 0.078 ns of the mean arrival (2.381 ns at slow), clock pins at typical 73 ps at worst, 86.4 mW on the two-engine workload, static IR drop 0.198% (VDD) and 0.091% (VSS) fed at its 22 TopMetal1 pin shapes of each rail, 106,808 placed cells (92,922 synthesized, 90,860 logic cells), 67.1% utilization as the command counts it, coverage 99.1% of lines and 98.7% of branches, mutants 27 of 30 and 16 of 20, bench 15 of 15 with ``block_cycles`` 7,456 on both engines, DRC (862 rules) and LVS clean, 0 routing violations, die area 3,559,272 um2 against the goal of 3,559,300.
The run wrote the engine's 16 figures to ``runs/signoff.csv``.
Against SE3 the engine has 3,570 more placed cells, for the boundary buffers and the level's own stage margins, and 0.047 ns more IR drop on VDD.

ST4: the top, layout of T12, stopped
------------------------------------

ST4 ran ``signoff run signoff/clinker_tic_dual.toml --record`` at commit b5cf067 on T12 with the engine as E18's views, and failed one check:

::

  FAIL  crossings    5 of 6 items passed, 17 s
        fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_engine1.scan_in[7] (clk).
            scheme = "?"; from = ["scan_in"]; to = ["u_engine0.scan_in", "u_engine1.scan_in"]

The functional constraints now except the scan ports' setup, and the command takes an input with a false path as asynchronous.
In that mode ``scan_in`` reaches only the scan input of each chain's first flop, which ignores it with ``scan_en`` at 0, as ``make scan-functional-dual`` proves on the layout's netlists, so ``signoff/clinker_tic_dual.toml`` lists it as a ``static`` crossing of the functional mode with that reason; the command prints such an entry as not verified.
``signoff run signoff/clinker_tic_dual.toml --only crossings`` then passed (7 of 7 items).
ST4 was stopped after 25 minutes, before its DRC; its other 26 checks had passed.
The whole run of the top was repeated as ST5 below, at the commit that lists the crossing.

ST5: the top, layout of T12
---------------------------

ST5 ran ``signoff run signoff/clinker_tic_dual.toml --record`` at commit 98cc0e9, on T12 with the engine as E18's views, in 29 minutes on 7 CPUs beside the engine's release run:

::

  PASS  crossings    7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 1679 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic_dual: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.445 ns at slow (``u_reset_sync.stage2`` to ``u_engine1/rst_n``), hold +0.055 ns, port registers within 0.023 ns (``clk``) and 0.015 ns (``fe_clk``) of the mean arrival at slow, clock pins at typical 56 ps at worst, 189.1 mW on the two-engine workload (each engine counted with its own run's 86.4 mW), static IR drop 0.138% (VDD) and 0.130% (VSS) to the engines' pins, fed at the top's 70 and 71 TopMetal2 pin shapes, 12,693 placed cells (7,707 synthesized) and 189,038 logic cells over both levels, coverage 98.8% of lines and 97.9% of branches, mutants 26 of 30 and 16 of 20, ``block_cycles`` 7,456 on both engines, DRC and LVS clean with the engine's GDS merged in, die area 8,994,097 um2 against the goal of 8,994,100.
The levels check read SE4's report.
The run wrote the top's figures to ``runs/signoff.csv``.

Own checks on the same layouts
------------------------------

``make levels-own-checks`` and ``make handoff-dual`` ran on E18 and T12 beside SE4.
Every check and self-test passes but four, each listed in ``signoff/pending`` with its figures and cause (``closure_d2.rst``):

- ``check-place-levels``: the engine's placed utilization is 66.0% against 62% +-4%; the top passes.
- ``flat-timing`` (FT4): setup +0.448 ns, hold +0.051 ns and every input pass; the ``clk`` spread over both levels is 0.306 ns against 0.235 ns.
- ``views-match`` (VM6): 26 checks over 5 ps, all with the views the more pessimistic, up to 19.2 ps.
- the correlation at each level (C-E18, C-T12), whose windows miss while each level's own margins cover its losses.

``liberty-match-dual`` (LM-D3) passes at every corner, and its row left ``signoff/pending``.
The engine's equivalence self-test needed its bad netlist made anew, since E18's synthesis left no two-input NAND on a store's write enable; it now breaks the first two-input NAND, NOR, AND or OR there (``_085499_`` on ``u_metric2.u_mem/A_WEN``), and the proof found it.
``make levels-sram-lead`` and ``make levels-hold-buffers`` pass: the 15 SRAM clock pins lead by 0.926 to 0.961 ns, the engines' clock pins by 2.473 and 2.516 ns against the engine's insertion of 2.497 ns, and hold cells take 0.86% of the engine's cell area and 0.35% of the top's.
