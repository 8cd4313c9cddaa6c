Release run R1.1c
=================

Run R1.1c is the release run of Clinker-TIC 1.1.
It ran ``signoff run signoff/clinker_tic.toml --release`` on 15 cores in a clean checkout of commit db23028, beside the locked limits, with an empty home folder.
The checkout was that of run S4, brought forward from commit adaebc7 to db23028, which adds only records and documents, so no stage of the flow had to be redone.
The layout is S4's, built with the ECO stage.
The release runs R1.1 and R1.1b passed on the earlier layout of S2 and S3 (``release_r11.rst``, ``release_r11b.rst``).

The release bars apply: an open item of the sign-off fails, the extra benches do not count, and the figures must lie within 2% of the record that S4 wrote.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  bench        16 of 16 items passed, 28 s
  PASS  placement    3 of 3 items passed, 67 s
  PASS  structure    6 of 6 items passed, 77 s
  PASS  grid         7 of 7 items passed, 119 s
  PASS  antenna      1 of 1 items passed, 121 s
  PASS  crossings    6 of 6 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 199 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  parasitics   3 of 3 items passed, 218 s
  PASS  electrical   19 of 19 items passed, 219 s
  PASS  slack        42 of 42 items passed, 222 s
  PASS  corners      12 of 12 items passed, 224 s
  PASS  macros       19 of 19 items passed, 237 s
  PASS  constrained  19 of 19 items passed, 406 s
  PASS  clocks       16 of 16 items passed, 406 s
  PASS  exceptions   3 of 3 items passed, 407 s
  PASS  sdc          23 of 23 items passed, 407 s
  PASS  gatesim      24 of 24 items passed, 478 s
  PASS  mutants      2 of 2 items passed, 595 s
  PASS  power        4 of 4 items passed, 660 s
  PASS  routing      5 of 5 items passed, 735 s
  PASS  ir           2 of 2 items passed, 850 s
  PASS  lvs          13 of 13 items passed, 1152 s
  PASS  rtl          7 of 7 items passed, 1172 s
  PASS  drc          3 of 3 items passed, 1181 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS clinker_tic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 20 minutes.

The sign-off command's release bars do not cover the project's own checks.
One of those misses on this layout, as S4 measured and ``signoff/pending`` lists: the correlation window (985 of 1,000 endpoints) with the stage margins (placement 0.42 ns against a largest loss of 0.546 ns, clock tree 0.32 ns against 0.405 ns).
Release 1.1 is therefore not signed off.

The test command (``make ci``) then passed on a clean clone of commit 8feac22, which records this run, with an empty home folder, in 11 minutes 31 seconds on 15 cores; its two equivalence proofs took 23 s and 4 s.
