Whole sign-off S4
=================

Run S4 built commit adaebc7 from a clean checkout beside the locked limits, with an empty home folder, by ``make signoff SIGNOFF_FLAGS=--record``, and then ran ``make handoff`` (run V3, ``views_v3.rst``).
Commit adaebc7 holds the design of S3 and the ECO stage of runs R8 to R9a, which sets the SRAM clock leads on landing buffers after routing and sizes up the clock buffer that feeds the latest ``clk`` leaf.
The flow ran every stage from an empty build folder, on 6 threads, and the sign-off ran on 9 cores, with the own checks before it.
The whole ``make signoff`` took 70 minutes, of which the DRC took 59.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  bench        16 of 16 items passed, 28 s
  PASS  placement    3 of 3 items passed, 49 s
  PASS  structure    6 of 6 items passed, 76 s
  PASS  coverage     3 of 3 items passed, 76 s
  PASS  grid         7 of 7 items passed, 99 s
  PASS  antenna      1 of 1 items passed, 125 s
  PASS  crossings    6 of 6 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 221 s
  PASS  electrical   19 of 19 items passed, 273 s
  PASS  parasitics   3 of 3 items passed, 275 s
  PASS  slack        42 of 42 items passed, 282 s
  PASS  corners      12 of 12 items passed, 288 s
  PASS  constrained  19 of 19 items passed, 528 s
  PASS  exceptions   3 of 3 items passed, 534 s
  PASS  clocks       16 of 16 items passed, 541 s
  PASS  sdc          23 of 23 items passed, 541 s
  PASS  power        4 of 4 items passed, 747 s
  PASS  routing      5 of 5 items passed, 769 s
  PASS  gatesim      24 of 24 items passed, 816 s
  PASS  macros       19 of 19 items passed, 840 s
  PASS  ir           2 of 2 items passed, 913 s
  PASS  mutants      2 of 2 items passed, 1211 s
  PASS  lvs          13 of 13 items passed, 1265 s
  PASS  rtl          7 of 7 items passed, 1370 s
  PASS  drc          3 of 3 items passed, 3557 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote 15 figures to ``runs/signoff.csv`` in place of S3's.
Against S3, setup slack fell from +0.787 to +0.677 ns, on the regenerator path that R9 traced to the detailed route, and hold rose from +0.086 to +0.089 ns.
The sign-off's clock skew figure is 0.151 ns, its IR drop 0.13% and its power 107.8 mW, for 107,826 placed cells (107,809 in S3).

The own checks on the same build:

::

  SCAN SHIFT PASS: 16 chains, longest 691 flops
  XPROP PASS
  PASSED: 0 of 14 items failed on the final layout
  PASS sram_lead     12 SRAM clock pins lead their clock's mean register arrival by 0.916 to 0.967 ns at slow (wanted 0.9 to 1.0 ns)
  PASS clock_tree    clk at slow: 10362 registers, insertion 2.444 to 2.603 ns (mean 2.507), skew 0.159 ns; limits: skew 0.235 ns, insertion 3.0 ns
  PASS layer_rc    every judged layer's fit within 10% of the table
  FAIL window      985 of 1000 within +-5% of the period, 15 outside, 0 missing; mean offset +0.113 ns, largest 1.40 windows
  FAIL margins     every stage's margin covers the largest loss of its worst endpoints
  equiv: synth: exit 0 after 26 s
  equiv: final: exit 0 after 5 s

Every self-test failed its bad input as it must, and the final DEF is the one R9a built.
``make handoff`` matched each Liberty model to the flat block within 2.6, 1.2 and 1.6 ps at slow, fast and typical.
``runs/layout.png`` is S4's final layout, drawn by ``make pictures``.

The sign-off command passes the block, and every own check passes but the correlation check, which ``signoff/pending`` lists.
Its window holds 985 of the worst 1,000 endpoints, and neither the placement margin (0.42 ns for a largest loss of 0.546 ns) nor the clock-tree margin (0.32 ns for 0.405 ns) covers its stage, so the block is not signed off.
