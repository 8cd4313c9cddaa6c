Whole sign-off S2
=================

Run S2 built commit fb1efc7 from a clean checkout beside the locked limits, with an empty home folder.
It ran the test command first (``.ci/run``, which is ``make ci``: 13 minutes 51 seconds on 15 cores, exit 0), then ``make signoff`` in the same checkout, which rebuilt nothing of the flow, ran the views and the own checks again, and the whole sign-off with ``--record`` on 14 cores in 54 minutes, and last ``make handoff``.

``make signoff`` was first called with ``--record --release`` together, which the sign-off command refuses (a release compares its figures with the record, which must come from a run of its own).
The sign-off alone was then started in the same checkout with ``--record``, on the build that ``make signoff`` had just made.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 212 s
  PASS  electrical   19 of 19 items passed, 208 s
  PASS  equiv        6 of 6 items passed, 232 s
  PASS  mutants      2 of 2 items passed, 325 s
  PASS  ir           2 of 2 items passed, 848 s
  PASS  lvs          13 of 13 items passed, 1156 s
  PASS  rtl          7 of 7 items passed, 1258 s
  PASS  drc          3 of 3 items passed, 3205 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clinker_tic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same build:

::

  SCAN SHIFT PASS: 16 chains, longest 691 flops
  XPROP PASS
  equiv: exit 0 after 240 s
  PASS liberty_match slow: 204 checks, worst difference 0.0028 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match fast: 204 checks, worst difference 0.0019 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match typ: 204 checks, worst difference 0.0021 ns, 0 over 0.0050 ns or one-sided
  FAIL sram_lead     12 SRAM clock pins lead their clock's mean register arrival by 0.895 to 0.965 ns at slow (wanted 0.9 to 1.0 ns); outside: u_landing1.u_mem/B_CLK 0.895
  FAILED: 1 of 14 items failed on the final layout
  PASS layer_rc    every judged layer's fit within 10% of the table
  FAIL window      991 of 1000 within +-5% of the period, 9 outside, 0 missing; mean offset +0.142 ns, largest 1.30 windows
  FAIL margins     every stage's margin covers the largest loss of its worst endpoints

Every self-test failed its bad input as it must.

========================================= ================ ================
Figure                                    S1 (ad77852)     S2 (fb1efc7)
========================================= ================ ================
setup slack, functional, slow             +0.235 ns        +0.787 ns
hold slack, functional, fast              +0.108 ns        +0.086 ns
hold slack, shift, fast                   +0.070 ns        +0.086 ns
clock skew, latency, slew                 0.131 ns,        0.192 ns,
                                          2.74 ns, 84 ps   2.68 ns, 63 ps
static IR drop                            0.13%            0.16%
placed cells, utilization                 108,736, 62.7%   107,809, 62.7%
hold cells                                257              117
DRC, router violations                    0, 0             0, 0
power, workload                           108 mW           108 mW
lines, branches covered                   98.7%, 97.9%     98.7%, 97.9%
mutants caught                            28/30, 16/20     28/30, 16/20
routed netlist against the RTL            no answer        equal, 240 s
SRAM clock leads (targets check)          0.935 to 1.014   0.895 to 0.965
endpoints within the correlation window   267              991
========================================= ================ ================

The worst setup paths at slow run in the least-squares unit and the regenerator:

::

  0.7868  u_engine0.u_ls.search_tap[1]       -> u_engine0.u_ls.magnitude[16]
  0.7992  u_engine0.u_regen.sym[2][2]        -> u_engine0.u_regen.part[2].regen[13]
  0.7998  u_engine0.u_eq.u_irc.operand[22]   -> u_engine0.u_eq.u_irc.branch0_i[32]
  0.8026  u_engine0.u_eq.u_irc.gs_q[1][2]    -> u_engine0.u_eq.u_bm.mag_q[2][4]

The sign-off command passes the block, but the block is not signed off: two of the project's own checks miss, as ``signoff/pending`` lists.
The correlation window holds 991 of the worst 1,000 endpoints, and the placement margin (0.42 ns) does not cover the largest loss of that stage (0.508 ns), both on regenerator registers fed by long nets from the middle-row sample store (``correlation_c5.rst``).
One SRAM clock pin, port B of ``u_landing1``, leads by 0.895 ns, 5 ps under the band (``closure_r7.rst``).
