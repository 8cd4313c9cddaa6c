Runs R6 and R7: the SRAM clock lead on extracted wires
======================================================

The targets check and the flow now measure the lead alike: sign-off's extraction at 1.12 times the capacitance and the platform's cell Liberty, which sign-off reads.
With the kit's own copy of the Liberty the check had put the registers 0.03 ns later than the flow did.
On the same layout the check then reads each lead within 5 ps of the flow's report.

The lead is set on placement estimates, trimmed on global routes, and trimmed again on extracted wires after detailed routing.
The last trim decided the result in every run, and each of its edits is routed again.

==================================== ============================== =========================================
Run (layout)                          Routed trim                    Leads by the targets check (band 0.9 to 1.0 ns)
==================================== ============================== =========================================
R6 (merged layout, C5's settings)     delay cells, then buffer size  0.882 to 0.989 ns, ``u_metric2`` out
R6a (work tree, not kept)             buffer size alone              0.775 to 0.919 ns by the flow, 9 out
R6b (work tree, not kept)             overshooting steps undone      0.898 to 1.005 ns, ``u_metric2`` and ``u_outbuf`` out
R7 (commit f8ad05c)                   as R6b, each pin its own       0.895 to 0.965 ns, ``u_landing1`` port B out
                                      branch from the port
==================================== ============================== =========================================

In R6 one pin's lead swung between 0.86 and 1.11 ns over 17 tries: a delay cell steps by 0.1 ns or more, as wide as the band, and every try was routed again.
Resizing the pin's buffer alone (R6a) could not make up the 0.08 to 0.14 ns by which the extracted leads fell short of the global routes' estimates, and the size moved the lead either way.
Undoing a step that leaves a pin further off on the other side (R6b) stopped the swings, but several pins then sat at 0.05 ns from 0.95 on either side.

The global routes foretold the extracted lead badly because all pins of one root hung on one trunk net that crossed the die, whose routed tree differed from its estimate.
R7 gives each pin a buffer of its own at the port, so that each long branch is a net of two pins: the global routes' estimates then lay within 0.05 ns of extraction, and eleven pins ended in the band.
The last pin, port B of ``u_landing1``, reached 0.900 ns after two steps; undoing the third, which overshot to 1.034 ns, and routing again left it at 0.860 ns, and single buffer steps brought it back to 0.895 ns by the check.
Each routed edit moves that pin's lead by up to 0.04 ns, about the window the flow aims at, and the miss stays open in ``signoff/pending``.
