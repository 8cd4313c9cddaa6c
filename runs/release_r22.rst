Release runs RE2.2 and RT2.2
============================

Runs RE2.2 and RT2.2 are the release runs of Clinker-TIC 2.2, the two-engine derivative ``clinker_tic_dual``.
They ran in a clean clone of commit bc1c9b1, beside the locked limits, with an empty home folder, one after the other on the otherwise idle machine, each on 15 CPUs with 12 jobs.
The clone built both levels at bc1c9b1 from its committed files (``make engine-final``, ``engine-views``, ``dual-final``, ``dual-views``, 5 minutes 16 seconds on 15 CPUs) and gave the final DEFs of E26 and T18 exactly (checksums a226994e and 536022af), the layouts that SE6 and ST6 judged.
A first build in the same clone stopped in placement when the machine's disk filled, and was run again from an empty build folder once old run folders had been removed.
The release bars apply: an open item of the sign-off fails, and the figures must lie within 2% of the record that SE6 and ST6 wrote.

RE2.2: the engine
-----------------

``signoff run signoff/tic_engine.toml --release``, 14 minutes 19 seconds:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 180 s
  PASS  clocks       10 of 10 items passed, 370 s
  PASS  lvs          11 of 11 items passed, 668 s
  PASS  drc          3 of 3 items passed, 692 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_engine0_block_cycles=7456 bench_engine1_block_cycles=7456 bench_block_cycles=7456 bench_paced_block_cycles=8206 synth_cells=88987 die_area_um2=3.5593e+06 core_area_um2=3.4789e+06 cell_area_um2=1.4575e+06 wire_length_um=5.2562e+06 power_mw=86.458 period_ns=7.8125 setup_slack_ns=0.54326 hold_slack_ns=0.098493 timed_endpoints=36686 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS tic_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in SE6. The record check found all 18 figures within 2% of SE6's, and the slacks, power and areas shown equal SE6's.

RT2.2: the top
--------------

``signoff run signoff/clinker_tic_dual.toml --release``, after RE2.2, 17 minutes 17 seconds:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  crossings    7 of 7 items passed, 53 s
  PASS  slack        48 of 48 items passed, 58 s
  PASS  clocks       16 of 16 items passed, 74 s
  PASS  lvs          12 of 12 items passed, 979 s
  PASS  drc          3 of 3 items passed, 1025 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_engine0_block_cycles=7456 bench_engine1_block_cycles=7456 bench_block_cycles=7456 bench_paced_block_cycles=8206 synth_cells=7746 die_area_um2=8.9941e+06 core_area_um2=8.7348e+06 cell_area_um2=2.3654e+05 wire_length_um=2.4003e+06 power_mw=189.57 period_ns=7.8125 setup_slack_ns=0.91007 hold_slack_ns=0.052697 timed_endpoints=13128 exceptions=13 excepted_endpoints=132 max_delays_ns=7.8
  SIGNOFF PASS clinker_tic_dual: 31 passed; not applicable: frozen, rebuilt, faults

The levels check read RE2.2's report in the same clone.
Every other check passed as in ST6, and the record check found all 19 figures within 2% of ST6's.

Verdict
-------

Both release runs give SIGNOFF PASS, with the lock, the record, the goals and, at the top, the levels included.
The derivative is not signed off: five own checks miss on these layouts and stand in ``signoff/pending`` with their figures and causes (``closure_d3.rst``, ``signoff_levels_4.rst``): the correlation at both levels (at the top with the stage margins not covering T18's synthesis stage), the engine's views against flat timing, the engine's placement check (one SRAM DOUT register 95 um from its pin) and the engine's SRAM clock leads (two pins short of 0.9 ns).
The flat block ``clinker_tic`` stays release 1.2: this release's flow rebuilds S5's final DEF (checksum 0c017048), as a flat build at 223c1ad did.


Test command
------------

CI13 ran ``.ci/run`` on a clean clone of 6f13ed6, the release commit bc1c9b1 with the release runs recorded, with an empty home folder, no limits beside it and nothing else running: it passed in 21 minutes 54 seconds.
Its own checks failed where ``signoff/pending`` lists them (``check-place-levels``, ``levels-sram-lead``, ``views-match``), and it rebuilt the final DEFs of S5, E26 and T18 exactly (checksums 0c017048, a226994e and 536022af).
