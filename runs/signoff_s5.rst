Whole sign-off S5
=================

Run S5 built commit 70642e0 from a clean checkout beside the locked limits, with an empty home folder, by ``make signoff SIGNOFF_FLAGS=--record``, and then ran ``make handoff`` (run V4, ``views_v4.rst``).
Commit 70642e0 holds the flow of runs C11 to C25 (``correlation_c11.rst``): the timing repair's sizes kept through the design repair on global routes, the placement's estimate of the built tree's derates, repairs after placement that move no cells, the clock trees without non-default rules, scan chains reordered by leaf with the nearest leaf first, transitions held to 0.75 ns in the flow, and the stage margins derived from runs C20 and C21.
The flow ran every stage from an empty build folder, on 6 threads, and the sign-off ran on 9 cores, with the own checks before it.
The whole ``make signoff`` took 75 minutes, of which the DRC took 61.
The final DEF is the one run C24 built (same checksum).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  bench        16 of 16 items passed, 25 s
  PASS  placement    3 of 3 items passed, 63 s
  PASS  coverage     3 of 3 items passed, 74 s
  PASS  structure    6 of 6 items passed, 77 s
  PASS  antenna      1 of 1 items passed, 126 s
  PASS  crossings    6 of 6 items passed, 173 s
  PASS  grid         7 of 7 items passed, 184 s
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  parasitics   3 of 3 items passed, 272 s
  PASS  electrical   19 of 19 items passed, 275 s
  PASS  slack        42 of 42 items passed, 280 s
  PASS  corners      12 of 12 items passed, 283 s
  PASS  exceptions   3 of 3 items passed, 503 s
  PASS  constrained  19 of 19 items passed, 504 s
  PASS  clocks       16 of 16 items passed, 504 s
  PASS  sdc          23 of 23 items passed, 504 s
  PASS  power        4 of 4 items passed, 781 s
  PASS  macros       19 of 19 items passed, 783 s
  PASS  routing      5 of 5 items passed, 793 s
  PASS  gatesim      24 of 24 items passed, 814 s
  PASS  ir           2 of 2 items passed, 969 s
  PASS  mutants      2 of 2 items passed, 1241 s
  PASS  lvs          13 of 13 items passed, 1307 s
  PASS  rtl          7 of 7 items passed, 1367 s
  PASS  drc          3 of 3 items passed, 3680 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote 15 figures to ``runs/signoff.csv`` in place of S4's.

================================== ============= =============
Figure                             S4            S5
================================== ============= =============
setup slack (func, slow)           +0.677 ns     +0.761 ns
hold slack (shift, fast)           +0.089 ns     +0.074 ns
clock skew (sign-off's figure)     0.151 ns      0.133 ns
IR drop                            0.13%         0.18%
power on the workload              107.8 mW      109.3 mW
placed cells                       107,826       111,262
cell area                          1,585,580 um2 1,623,647 um2
synthesized cells                  98,092        97,787
wire length                        5.53 m        5.60 m
block cycles                       7,456         7,456
================================== ============= =============

The 3,436 more cells come from the transition limit of 0.75 ns (run C24), which the repairs meet by sizing and buffering, and they cost 1.5 mW.

The own checks on the same build:

::

  SCAN SHIFT PASS: 16 chains, longest 691 flops
  XPROP PASS
  PASSED: 0 of 14 items failed on the final layout
  PASS sram_lead     12 SRAM clock pins lead their clock's mean register arrival by 0.931 to 0.979 ns at slow (wanted 0.9 to 1.0 ns)
  PASS clock_tree    clk at slow: 10362 registers, insertion 2.630 to 2.769 ns (mean 2.698), skew 0.140 ns; limits: skew 0.235 ns, insertion 3.0 ns
  PASS hold_buffers  149 hold cells, 1762 um2 of 1623587 um2 standard-cell area (0.11%, limit 2%)
  PASS layer_rc    every judged layer's fit within 10% of the table
  PASS window      1000 of 1000 within +-5% of the period, 0 outside, 0 missing; mean offset +0.031 ns, largest 0.88 windows
  PASS margins     every stage's margin covers the largest loss of its worst endpoints
  PASSED: 0 of 3 correlation targets missed
  equiv: synth: exit 0 after 24 s
  equiv: final: exit 0 after 4 s

Every self-test failed its bad input as it must (the scan trace, the scan shift, the reset check, the targets, the correlation and both proofs).
``signoff/pending`` is empty.
The sign-off command passes the block and every own check passes, so the block is signed off on the layout of S5.
