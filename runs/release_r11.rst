Release run R1.1
================

Run R1.1 is the release run of Clinker-TIC 1.1.
It ran ``signoff run signoff/clinker_tic.toml --release`` on 14 cores in a clean checkout of commit 36a87d1, beside the locked limits, with an empty home folder.
The checkout was that of run S3, brought forward from commit a4d67cd to 36a87d1, which adds only checks and records; no stage of the flow had to be redone, since the stamps hash the inputs' content, and the final DEF is byte for byte that of S2 and S3.

The release bars apply: an open item of the sign-off fails, the extra benches do not count, and the figures must lie within 2% of the record that S3 wrote.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  bench        16 of 16 items passed, 32 s
  PASS  placement    3 of 3 items passed, 60 s
  PASS  structure    6 of 6 items passed, 82 s
  PASS  grid         7 of 7 items passed, 112 s
  PASS  antenna      1 of 1 items passed, 121 s
  PASS  crossings    6 of 6 items passed, 165 s
  PASS  coverage     3 of 3 items passed, 215 s
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  parasitics   3 of 3 items passed, 281 s
  PASS  electrical   19 of 19 items passed, 284 s
  PASS  slack        42 of 42 items passed, 290 s
  PASS  corners      12 of 12 items passed, 292 s
  PASS  macros       19 of 19 items passed, 404 s
  PASS  clocks       16 of 16 items passed, 492 s
  PASS  constrained  19 of 19 items passed, 492 s
  PASS  exceptions   3 of 3 items passed, 492 s
  PASS  sdc          23 of 23 items passed, 492 s
  PASS  gatesim      24 of 24 items passed, 713 s
  PASS  power        4 of 4 items passed, 797 s
  PASS  routing      5 of 5 items passed, 955 s
  PASS  ir           2 of 2 items passed, 1021 s
  PASS  lvs          13 of 13 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 1214 s
  PASS  mutants      2 of 2 items passed, 1230 s
  PASS  rtl          7 of 7 items passed, 1302 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS clinker_tic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 22 minutes.

The sign-off command's release bars do not cover the project's own checks.
Two of those miss on this layout, as S3 measured and ``signoff/pending`` lists: the correlation window (991 of 1,000 endpoints) with the placement margin (0.42 ns against a largest loss of 0.508 ns), and one SRAM clock lead (0.895 ns against 0.9 to 1.0 ns).
Release 1.1 is therefore not signed off.
