Hand-off views V2
=================

Run V2 built the present design from an empty build folder and wrote its hand-off views, on one thread (``make handoff abstract-selftest liberty-match-selftest`` at commit f7d763d, with only documents changed in the working tree).
Its design and flow files are those of commit fc313ec, with the correlation and scan work merged, and its final DEF and netlist are the same files as the build of that commit in the main build folder.
The views are made as in run V1: OpenROAD's extraction with the sign-off's rules and scales, the platform's standard-cell Liberty, one session a corner, and the abstract opened over the keep-out.

The abstract opened Metal1 to Metal5 from (2117.76, 1567.32) to the die's northeast corner, with no shape of those layers or their cuts in the GDS there, although the final DEF now carries the keep-out's obstructions.
``abstract-selftest`` saw the wider opening refused, and ``make handoff`` took 10 minutes in all.

Liberty match
-------------

The worst difference of each group, as the model's pessimism (the flat slack less the model's slack):

============= ======= ======= ======= ====================================================
Ports         slow    fast    typ     Check
============= ======= ======= ======= ====================================================
s_axis inputs +0.1 ps +0.1 ps +0.1 ps setup and hold on ``fe_clk``
s_axis_tready +0.6 ps +0.6 ps +0.7 ps clock to output on ``fe_clk``
m_axis_tready 0.0 ps  0.0 ps  0.0 ps  setup and hold on ``clk``
m_axis        +2.1 ps +0.9 ps +1.7 ps clock to output on ``clk``
scan_in       0.0 ps  +0.1 ps -0.1 ps setup and hold on ``clk``, chain 15 on ``fe_clk``
scan_out      +2.3 ps +1.5 ps +1.5 ps clock to output on ``clk``, chain 15 on ``fe_clk``
============= ======= ======= ======= ====================================================

::

  PASS liberty_match slow: 204 checks, worst difference 0.0023 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match fast: 204 checks, worst difference 0.0015 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match typ: 204 checks, worst difference 0.0017 ns, 0 over 0.0050 ns or one-sided

``liberty-match-selftest`` raised the late clock-to-output arc of ``m_axis_tvalid`` in the slow model by 50 ps, and the check failed on that arc alone (``FAIL m_axis_tvalid clk late: flat 3.2586, model 3.3129 ns``).
The models were also read by OpenSTA's own ``sta`` into the same wrapper under the same constraints, with a copy of the check's script that asks OpenSTA for the paths' clocks and edges in its own terms, run by hand outside make.
Against the flat block they gave the same worst differences, 2.3, 1.5 and 1.7 ps, so a chip timed by the open timer reads the models as the place-and-route tool does.
The reset pins are listed and not judged, as in V1: flat, the wire to the synchronizers takes 1.579 ns from ``rst_n`` and 0.591 ns from ``fe_rst_n`` at slow, setup included.

Figures of the models
---------------------

=============================================== ================== ================== ==================
Figure                                          slow               typical            fast
=============================================== ================== ================== ==================
``clk`` clock-tree arc, earliest and latest     1.550, 2.571 ns    1.002, 1.670 ns    0.694, 1.149 ns
``fe_clk`` clock-tree arc, earliest and latest  0.424, 1.379 ns    0.276, 0.857 ns    0.192, 0.569 ns
minimum period, ``clk`` and ``fe_clk``          7.181, 5.195 ns    4.463, 3.258 ns    3.000, 2.145 ns
=============================================== ================== ================== ==================

The flat side of the check gives the ports' timing at the pins, against the clock edge at the clock pin (worst of each group):

============================================= ================== ================== ==================
Figure                                        slow               typical            fast
============================================= ================== ================== ==================
``s_axis`` inputs, setup and hold             -0.552, 0.947 ns   -0.336, 0.590 ns   -0.228, 0.385 ns
``s_axis_tready``, clock to output            2.002 to 2.233 ns  1.240 to 1.382 ns  0.816 to 0.909 ns
``m_axis_tready``, setup and hold             0.032, 1.923 ns    -0.063, 1.259 ns   -0.124, 0.874 ns
``m_axis`` outputs, clock to output           2.892 to 3.317 ns  1.850 to 2.115 ns  1.253 to 1.426 ns
============================================= ================== ================== ==================

The flow's own report of the SRAM clock lead (``final/sram_lead.txt``, at slow) places the SRAM clock pins of ``clk`` at 1.665 to 1.741 ns, against a mean register arrival of 2.654 ns, and the landing stores' ``fe_clk`` pins at 0.501 and 0.525 ns, against 1.477 ns.

Not done
--------

The sign-off was not run on this layout, and its own checks other than these were not run by V2.
As in V1, no shift-mode model was written and the abstract was not placed in a chip's floorplan.
