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
The whole run of the top was repeated as ST5 below.
