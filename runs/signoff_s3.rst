Whole sign-off S3
=================

Run S3 built commit a4d67cd from a clean checkout beside the locked limits, with an empty home folder, by ``make signoff SIGNOFF_FLAGS=--record``.
Commit a4d67cd changes only comments from commit 0eba124, whose design the release 1.0 holds, and the flow built the same layout: the final DEF and the routed netlist are byte for byte those of S2.

The first ``make signoff`` stopped in the own checks: the equivalence proof of the final netlist ended without an answer after 1,193 s of its 1,200 s budget (57 compare points undecided), while other flow runs shared its six cores.
The sign-off was then started alone in the same checkout with ``--record``, on the build that ``make signoff`` had made, and the own checks again beside it.
The proof ran out of its budget again (129 compare points undecided in 1,200 s), and a third try was stopped after 480 s.
With a budget of 3,600 s the same proof ended equal in 204 s, and its self-test found the broken gate.
S2 had proved the same netlist in 240 s with 1,200 s, so the outcome depends on the budget and on the load, and the check now gives the proof 3,600 s.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  bench        16 of 16 items passed, 31 s
  PASS  placement    3 of 3 items passed, 52 s
  PASS  coverage     3 of 3 items passed, 75 s
  PASS  structure    6 of 6 items passed, 75 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  antenna      1 of 1 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  crossings    6 of 6 items passed, 186 s
  PASS  parasitics   3 of 3 items passed, 264 s
  PASS  electrical   19 of 19 items passed, 264 s
  PASS  slack        42 of 42 items passed, 282 s
  PASS  corners      12 of 12 items passed, 283 s
  PASS  constrained  19 of 19 items passed, 482 s
  PASS  exceptions   3 of 3 items passed, 482 s
  PASS  clocks       16 of 16 items passed, 482 s
  PASS  sdc          23 of 23 items passed, 482 s
  PASS  macros       19 of 19 items passed, 639 s
  PASS  routing      5 of 5 items passed, 752 s
  PASS  power        4 of 4 items passed, 774 s
  PASS  gatesim      24 of 24 items passed, 876 s
  PASS  ir           2 of 2 items passed, 953 s
  PASS  mutants      2 of 2 items passed, 1339 s
  PASS  lvs          13 of 13 items passed, 1452 s
  PASS  rtl          7 of 7 items passed, 1486 s
  PASS  drc          3 of 3 items passed, 3834 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took 64 minutes on 9 cores, beside the own checks and other runs.
It wrote the same 15 figures to ``runs/signoff.csv`` as S2 did (setup +0.787 ns, hold +0.086 ns, 7,456 block cycles, 107.7 mW).

The own checks on the same build:

::

  SCAN SHIFT PASS: 16 chains, longest 691 flops
  XPROP PASS
  equiv: exit 0 after 204 s (budget 3,600 s; exit 2 twice with 1,200 s)
  FAIL sram_lead     12 SRAM clock pins lead their clock's mean register arrival by 0.895 to 0.965 ns at slow (wanted 0.9 to 1.0 ns); outside: u_landing1.u_mem/B_CLK 0.895
  FAILED: 1 of 14 items failed on the final layout
  PASS layer_rc    every judged layer's fit within 10% of the table
  FAIL window      991 of 1000 within +-5% of the period, 9 outside, 0 missing; mean offset +0.142 ns, largest 1.30 windows
  FAIL margins     every stage's margin covers the largest loss of its worst endpoints

Every self-test failed its bad input as it must.
``make handoff`` was not run on S3; the views it measures come from the same layout as S2's, whose Liberty models matched the flat block within 2.8 ps.

The sign-off command passes the block, but the block is not signed off: two of the project's own checks miss, with the figures of S2, as ``signoff/pending`` lists.
The correlation tail comes from the built clocks' derates and from the design repair on global routes (``correlation_c8.rst``), and one SRAM clock pin, port B of ``u_landing1``, leads by 0.895 ns, 5 ps under the band (``closure_r7.rst``).
