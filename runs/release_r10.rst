Release run R1.0
================

Run R1.0 is the release run of Clinker-TIC 1.0.
It ran ``signoff run signoff/clinker_tic.toml --release`` on 14 cores in a clean checkout of commit c48d99e, beside the locked limits, with an empty home folder.
The flow was built in that checkout from commit ab74b16 (``make final``, 342 s).
Commit c48d99e, checked out in the same folder next, adds only run S2's record (``runs/``), so no stage of the flow had to be redone: the stamps hash the inputs' content.
The final DEF and the synthesized netlist were byte for byte those of S2.
The design, scripts and constraints are those of commit fb1efc7, on which S2 ran.

The release bars apply: an open item of the sign-off fails, the extra benches do not count, and the figures must lie within 2% of the record that S2 wrote.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 21 s
          note: the design has 95016 of the 210000 cells planned
  PASS  bench        16 of 16 items passed, 23 s
  PASS  equiv        6 of 6 items passed, 202 s
  PASS  slack        42 of 42 items passed, 206 s
  PASS  mutants      2 of 2 items passed, 413 s
  PASS  lvs          13 of 13 items passed, 1048 s
  PASS  drc          3 of 3 items passed, 1071 s
  PASS  rtl          7 of 7 items passed, 1132 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS clinker_tic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 19 minutes.

The sign-off command's release bars do not cover the project's own checks.
Two of those miss on this layout, as S2 measured and ``signoff/pending`` lists: the correlation window (991 of 1,000 endpoints) with the placement margin (0.42 ns against a largest loss of 0.508 ns), and one SRAM clock lead (0.895 ns against 0.9 to 1.0 ns).
Release 1.0 is therefore not signed off.
