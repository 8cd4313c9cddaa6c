Hand-off views V4
=================

Run V4 wrote the hand-off of the release layout S5.
It was made by ``make handoff`` in the clean checkout of commit 70642e0 where S5 ran, after S5's ``make signoff`` in the same build folder, which had written the abstract, the parasitics and the Liberty models, one corner a session.
It copied them into ``build/handoff`` with the GDS, the netlist and the constraints and wrote the manifest, whose first line reads ``# clinker_tic hand-off, commit 70642e0 with local changes``: the local change is ``runs/signoff.csv``, which S5's ``--record`` had rewritten.
The view scripts and the check are those of V3.

::

  open_keepout: Metal1 Metal2 Metal3 Metal4 Metal5 open from 2117.760 1567.320 to 2437.920 1890.000, no shape of Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 there in the GDS
  PASS liberty_match slow: 204 checks, worst difference 0.0040 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match fast: 204 checks, worst difference 0.0017 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match typ: 204 checks, worst difference 0.0026 ns, 0 over 0.0050 ns or one-sided

Both self-tests ran on the same views, and each failed its bad input as it must:

::

  selftest: the abstract refused the wide opening, as it must
  FAIL m_axis_tvalid clk late: flat 3.1938, model 3.2478 ns, model pessimism +0.0540 ns
  selftest: the check failed the shifted arc, as it must

The flat side of the check gives the ports' timing at the pins, against the clock edge at the clock pin (worst of each group):

============================================== ======== ================== ==================
Figure                                         Corner   V3                 V4
============================================== ======== ================== ==================
``s_axis`` inputs, setup and hold              slow     -0.506, 0.889 ns   -0.506, 0.899 ns
                                               typical  -0.319, 0.566 ns   -0.319, 0.568 ns
                                               fast     -0.225, 0.379 ns   -0.223, 0.378 ns
``s_axis_tready``, clock to output             slow     2.113 to 2.402 ns  2.023 to 2.271 ns
``m_axis_tready``, setup and hold              slow     0.752, 1.234 ns    0.051, 1.748 ns
                                               typical  0.372, 0.840 ns    -0.040, 1.146 ns
                                               fast     0.153, 0.610 ns    -0.082, 0.797 ns
``m_axis`` outputs, clock to output            slow     2.658 to 3.093 ns  2.841 to 3.343 ns
``rst_n`` wire to its synchronizers, setup     slow     0.867 ns           0.871 ns
============================================== ======== ================== ==================

As between S2 and S4, ``m_axis_tready``'s figures follow the register tree's insertion at the output registers, which is longer on S5 (2.630 to 2.769 ns at slow, against 2.444 to 2.603 ns on S4).
Its path was not read cell by cell on S5.
