Release runs RE2.3 and RT2.3
============================

Runs RE2.3 and RT2.3 are the release runs of Clinker-TIC 2.3, the two-engine derivative ``clinker_tic_dual``.
They ran in a clean clone of commit ad725e2, beside the locked limits, with an empty home folder, one after the other on the otherwise idle machine, each on 15 CPUs with 12 jobs.
The clone built both levels at ad725e2 from its committed files (``make engine-final``, ``engine-views``, ``dual-final``, ``dual-views``, 6 minutes 52 seconds on 15 CPUs) and gave the final DEFs of E30 and T20 exactly (checksums 381b22c5 and c578682d), the layouts that SE7 and ST7 judged.
The release bars apply: an open item of the sign-off fails, and the figures must lie within 2% of the record that SE7 and ST7 wrote.

RE2.3: the engine
-----------------

``signoff run signoff/tic_engine.toml --release``, 15 minutes 2 seconds:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 184 s
  PASS  clocks       10 of 10 items passed, 404 s
  PASS  lvs          11 of 11 items passed, 737 s
  PASS  drc          3 of 3 items passed, 764 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_engine0_block_cycles=7456 bench_engine1_block_cycles=7456 bench_block_cycles=7456 bench_paced_block_cycles=8206 synth_cells=90779 die_area_um2=3.5593e+06 core_area_um2=3.4789e+06 cell_area_um2=1.4742e+06 wire_length_um=5.5771e+06 power_mw=86.732 period_ns=7.8125 setup_slack_ns=0.28122 hold_slack_ns=0.095972 timed_endpoints=36686 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS tic_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in SE7. The record check found all 18 figures within 2% of SE7's, and the slacks, power and areas shown equal SE7's.

RT2.3: the top
--------------

``signoff run signoff/clinker_tic_dual.toml --release``, after RE2.3, 18 minutes 24 seconds:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  crossings    7 of 7 items passed, 19 s
  PASS  slack        48 of 48 items passed, 68 s
  PASS  clocks       16 of 16 items passed, 86 s
  PASS  lvs          12 of 12 items passed, 1018 s
  PASS  drc          3 of 3 items passed, 1059 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_engine0_block_cycles=7456 bench_engine1_block_cycles=7456 bench_block_cycles=7456 bench_paced_block_cycles=8206 synth_cells=7748 die_area_um2=8.9941e+06 core_area_um2=8.7348e+06 cell_area_um2=2.3617e+05 wire_length_um=2.3629e+06 power_mw=190.24 period_ns=7.8125 setup_slack_ns=0.55151 hold_slack_ns=0.059899 timed_endpoints=13127 exceptions=13 excepted_endpoints=130 max_delays_ns=7.8
  SIGNOFF PASS clinker_tic_dual: 31 passed; not applicable: frozen, rebuilt, faults

The levels check read RE2.3's report in the same clone.
Every other check passed as in ST7, and the record check found all 19 figures within 2% of ST7's.

Verdict
-------

Both release runs give SIGNOFF PASS, with the lock, the record, the goals and, at the top, the levels included.
On these layouts ``check-place-levels``, ``levels-sram-lead`` and ``flat-timing`` pass (``closure_d4.rst``, ``signoff_levels_5.rst``), and the first two pass on the engine's second seed E30s2 as well.
The derivative is not signed off: two own checks miss and stand in ``signoff/pending`` with their figures and causes, each after three attempts: the correlation at both levels (the engine's stage margins of release 2.2 not covering E30 or E30s2, the top's not covering its synthesis stage) and the engine's views against flat timing (VM10).
The flat block ``clinker_tic`` stays release 1.2: this release's flow rebuilds S5's final DEF (checksum 0c017048, run FL1).


Test command
------------

CI14 ran ``.ci/run`` on a clean clone of 70e115b, the release commit ad725e2 with the release runs recorded, with an empty home folder, no limits beside it and nothing else running: it passed in 23 minutes 4 seconds.
Of its own checks only ``views-match`` failed, as ``signoff/pending`` lists it; ``check-place-levels``, ``levels-sram-lead`` and ``flat-timing`` passed, and it rebuilt the final DEFs of S5, E30 and T20 exactly (checksums 0c017048, 381b22c5 and c578682d).
