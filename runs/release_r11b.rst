Release run R1.1b
=================

Run R1.1b is the release run of Clinker-TIC 1.1.
It replaces R1.1 (commit 36a87d1), whose commit failed the test command because its one equivalence proof gave no answer within 3,600 s.
It ran ``signoff run signoff/clinker_tic.toml --release`` on 9 cores in a clean checkout of commit 329f9ad, beside the locked limits, with an empty home folder.
The checkout was that of run S3, brought forward from commit a4d67cd to 329f9ad, which changes only the tool include, the own equivalence check and the records.
The tool include is an input of synthesis, so every stage of the flow ran again, and the final DEF came out byte for byte that of S2 and S3.

The release bars apply: an open item of the sign-off fails, the extra benches do not count, and the figures must lie within 2% of the record that S3 wrote.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  bench        16 of 16 items passed, 27 s
  PASS  placement    3 of 3 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 65 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  grid         7 of 7 items passed, 104 s
  PASS  antenna      1 of 1 items passed, 112 s
  PASS  electrical   19 of 19 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 255 s
  PASS  parasitics   3 of 3 items passed, 255 s
  PASS  corners      12 of 12 items passed, 258 s
  PASS  slack        42 of 42 items passed, 260 s
  PASS  crossings    6 of 6 items passed, 260 s
  PASS  clocks       16 of 16 items passed, 516 s
  PASS  exceptions   3 of 3 items passed, 516 s
  PASS  constrained  19 of 19 items passed, 516 s
  PASS  sdc          23 of 23 items passed, 516 s
  PASS  power        4 of 4 items passed, 663 s
  PASS  routing      5 of 5 items passed, 665 s
  PASS  ir           2 of 2 items passed, 830 s
  PASS  macros       19 of 19 items passed, 884 s
  PASS  gatesim      24 of 24 items passed, 885 s
  PASS  drc          3 of 3 items passed, 1117 s
  PASS  mutants      2 of 2 items passed, 1180 s
  PASS  lvs          13 of 13 items passed, 1283 s
  PASS  rtl          7 of 7 items passed, 1319 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS clinker_tic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 22 minutes.

The sign-off command's release bars do not cover the project's own checks.
Two of those miss on this layout, as S3 measured and ``signoff/pending`` lists: the correlation window (991 of 1,000 endpoints) with the placement margin (0.42 ns against a largest loss of 0.508 ns), and one SRAM clock lead (0.895 ns against 0.9 to 1.0 ns).
Release 1.1 is therefore not signed off.
