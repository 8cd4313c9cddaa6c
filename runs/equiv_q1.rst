Run Q1: the equivalence proof in two steps
==========================================

The own equivalence check proved the routed netlist equal to the RTL in one proof, guided by the synthesis stages.
On the S3 layout that proof is not repeatable.
It ended equal in 204 s during S3, and twice ran out of a 1,200 s budget there with 57 and 129 compare points undecided.
In the test command's run on commit f412499 it ran out of 3,600 s with 53 points undecided, all of them bits of the combiner's branch products::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 53 compare points are not decided: _6477_[10]@1, _6477_[11]@1, ...
    equiv: exit 2 after 3593 s

``_6477_`` is the reference's register ``u_engine0.u_eq.u_irc.branch0_q``, the sum of two 16-by-16 products.
Q1 ran the same proof again on the same routed netlist, on 6 CPUs of its own beside the runs below, and stopped it after 2,584 s without an answer.
The stages describe the way from the RTL to the synthesized netlist, and in S3 they left 1,879 points of the routed netlist to the search.
The likely cause, not traced point by point, is the layout stages' resizing and buffering, which take the routed multipliers away from what the stages describe.

The check now proves the same claim in two steps through the synthesized netlist: first the synthesized netlist against the RTL, guided by the stages, then the stage's netlist against the synthesized one, gate for gate.
Both steps hold ``scan_en`` at 0, take the scan outputs off, compare the SRAMs at their pins and let registers be free, so the two claims chain to the one made before.
The synthesized netlist loses its scan outputs through ``checks/drop_ports.py``, as the netlist writer does for a database.

The rows below ran on the S3 netlists (final DEF md5 1df45d6b).

====================================== ======= ==== ==================
proof                                  threads exit wall time
====================================== ======= ==== ==================
RTL to routed netlist, one proof (S3)  6       0    204 s
RTL to routed netlist, one proof (Q1)  6       --   stopped at 2,584 s
RTL to synthesized netlist (Q1)        4       0    31 s
synthesized to routed netlist (Q1)     4       0    5 s
RTL to synthesized netlist             6       0    27 s
synthesized to routed netlist          6       0    4 s
====================================== ======= ==== ==================

The last two rows are ``make equiv``, run in the S3 checkout on commit 68284d3, whose flow rebuilt the same final DEF.
Each step's self-test breaks the first NAND gate of its candidate into a NOR, and each proof found it (exit 1, after 88 s and 9 s).
The budget is back to 1,200 s for each proof.

Not done: the two steps were each run once or twice, so their spread is not measured, and the one proof was not run to its budget in Q1.

The test command (``make ci``) passed on a clean clone of commit 68284d3 with an empty home folder in 24 minutes 10 seconds, with the sign-off's layout checks held to 3 cores beside other runs; its two proofs took 26 s and 5 s, and their self-tests 81 s and 8 s.
