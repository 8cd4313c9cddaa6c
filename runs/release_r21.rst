Release runs RE2.1 and RT2.1
============================

Runs RE2.1 and RT2.1 are the release runs of Clinker-TIC 2.1, the two-engine derivative ``clinker_tic_dual``.
They ran in a clean clone of commit d7c87ee, beside the locked limits, with an empty home folder, one after the other on the otherwise idle machine, each on 15 CPUs with 12 jobs.
The clone was made at commit b5cf067 and built both levels there from its committed files (``make engine-final``, ``engine-views``, ``dual-final``, ``dual-views``, 9 minutes 37 seconds on three CPUs); it gave the final DEFs of E18 and T12 exactly (checksums 10b9bc67 and 4bfa156b), the layouts that SE4 and ST5 judged.
It was then brought to d7c87ee without local changes; the commits between change the records, the documents and the top's sign-off configuration (the ``scan_in`` crossing), none of the files that the layouts are built from.
The build folder of the working copy, where SE4 and ST5 ran, was built by the flow of b385a72, whose flow files differ from b5cf067's in a comment of ``flow/boundary.tcl`` alone, and holds the same final DEFs.
The release bars apply: an open item of the sign-off fails, and the figures must lie within 2% of the record that SE4 and ST5 wrote.

An earlier RE2.1 ran at commit 98cc0e9 in the same clone, before ST5 was recorded, and also gave SIGNOFF PASS with 30 checks in 19 minutes 21 seconds.

RE2.1: the engine
-----------------

``signoff run signoff/tic_engine.toml --release``, 16 minutes 7 seconds:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 170 s
  PASS  clocks       10 of 10 items passed, 402 s
  PASS  lvs          11 of 11 items passed, 716 s
  PASS  drc          3 of 3 items passed, 747 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_engine0_block_cycles=7456 bench_engine1_block_cycles=7456 bench_block_cycles=7456 bench_paced_block_cycles=8206 synth_cells=92922 die_area_um2=3.5593e+06 core_area_um2=3.4789e+06 cell_area_um2=1.4957e+06 wire_length_um=5.4102e+06 power_mw=86.367 period_ns=7.8125 setup_slack_ns=0.42307 hold_slack_ns=0.10009 timed_endpoints=36686 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS tic_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in SE4. The record check found all 18 figures within 2% of SE4's, and the slacks, power and areas shown equal SE4's.

RT2.1: the top
--------------

``signoff run signoff/clinker_tic_dual.toml --release``, after RE2.1, 17 minutes 19 seconds:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  crossings    7 of 7 items passed, 15 s
  PASS  slack        48 of 48 items passed, 60 s
  PASS  clocks       16 of 16 items passed, 76 s
  PASS  lvs          12 of 12 items passed, 972 s
  PASS  drc          3 of 3 items passed, 1004 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_engine0_block_cycles=7456 bench_engine1_block_cycles=7456 bench_block_cycles=7456 bench_paced_block_cycles=8206 synth_cells=7707 die_area_um2=8.9941e+06 core_area_um2=8.7348e+06 cell_area_um2=2.368e+05 wire_length_um=2.1421e+06 power_mw=189.08 period_ns=7.8125 setup_slack_ns=0.44542 hold_slack_ns=0.055076 timed_endpoints=13128 exceptions=13 excepted_endpoints=132 max_delays_ns=7.8
  SIGNOFF PASS clinker_tic_dual: 31 passed; not applicable: frozen, rebuilt, faults

The levels check read RE2.1's report in the same clone.
Every other check passed as in ST5, and the record check found all 19 figures within 2% of ST5's.

Verdict
-------

Both release runs give SIGNOFF PASS, with the lock, the record, the goals and, at the top, the levels included.
The derivative is not signed off: four own checks miss on these layouts and stand in ``signoff/pending`` with their figures and causes (``closure_d2.rst``, ``signoff_levels_3.rst``): the correlation at both levels, the engine's views against flat timing, the clock spread across both levels, and the engine's placed utilization.
The flat block ``clinker_tic`` stays release 1.2: this release's flow rebuilds S5's final DEF (checksum 0c017048), as the test command's run CI12 did on a clean checkout of f454c6d, which also rebuilt E18's and T12's final DEFs exactly.

Test command
------------

CI12 ran ``.ci/run`` on a clean clone of f454c6d, which is the release commit d7c87ee with the checks' and flow's notes added, with an empty home folder and nothing else running: it passed in 23 minutes 53 seconds.
Its own checks failed where ``signoff/pending`` lists them (``check-place-levels``, ``flat-timing``, ``views-match``), and it rebuilt the final DEFs of S5, E18 and T12 exactly (checksums 0c017048, 10b9bc67 and 4bfa156b).
