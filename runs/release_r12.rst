Release run R1.2
================

Run R1.2 is the release run of Clinker-TIC 1.2.
It ran ``signoff run signoff/clinker_tic.toml --release`` on 9 cores in a clean checkout of commit 7b9303d, beside the locked limits, with an empty home folder.
The checkout was that of run S5, brought forward from commit 70642e0 to 7b9303d, which adds records, documents and one comment in the scan script, so the layout is S5's.
The test command ran at the same time on another clean clone of 7b9303d, which rebuilt the same final DEF (same checksum as S5's).

The release bars apply: an open item of the sign-off fails, the extra benches do not count, and the figures must lie within 2% of the record that S5 wrote.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  bench        16 of 16 items passed, 29 s
  PASS  placement    3 of 3 items passed, 67 s
  PASS  structure    6 of 6 items passed, 94 s
  PASS  grid         7 of 7 items passed, 164 s
  PASS  antenna      1 of 1 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 200 s
  PASS  crossings    6 of 6 items passed, 308 s
  PASS  equiv        6 of 6 items passed, 372 s
  PASS  parasitics   3 of 3 items passed, 426 s
  PASS  electrical   19 of 19 items passed, 428 s
  PASS  slack        42 of 42 items passed, 432 s
  PASS  corners      12 of 12 items passed, 434 s
  PASS  macros       19 of 19 items passed, 678 s
  PASS  exceptions   3 of 3 items passed, 977 s
  PASS  clocks       16 of 16 items passed, 977 s
  PASS  constrained  19 of 19 items passed, 977 s
  PASS  sdc          23 of 23 items passed, 981 s
  PASS  power        4 of 4 items passed, 1060 s
  PASS  routing      5 of 5 items passed, 1085 s
  PASS  gatesim      24 of 24 items passed, 1110 s
  PASS  ir           2 of 2 items passed, 1325 s
  PASS  drc          3 of 3 items passed, 1575 s
  PASS  mutants      2 of 2 items passed, 1583 s
  PASS  lvs          13 of 13 items passed, 1594 s
  PASS  rtl          7 of 7 items passed, 1664 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS clinker_tic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 30 minutes, sharing the machine with the test command.

The project's own checks all pass on this layout (run S5), and ``signoff/pending`` is empty, so release 1.2 is signed off.

The test command (``.ci/run``, which runs ``make ci``) passed on the clean clone of 7b9303d with an empty home folder in 17 minutes 9 seconds on 15 cores, beside this release run.
