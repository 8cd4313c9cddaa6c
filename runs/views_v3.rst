Hand-off views V3
=================

Run V3 wrote the hand-off of the layout that the ECO stage now builds, in which the SRAM clock leads are set on the landing buffers and one clock buffer is sized up (``closure_r8.rst``, ``closure_r9.rst``).
It was made by ``make handoff`` in a clean checkout of commit adaebc7, after the sign-off build S4 in the same checkout and build folder.
The abstract, the parasitics and the Liberty models had been written by S4's ``make signoff`` from its final layout, and ``make handoff`` found them up to date.
It copied them into ``build/handoff`` with the GDS, the netlist and the constraints, wrote the manifest (``# clinker_tic hand-off, commit adaebc7``, no local changes) and ran the Liberty match, in 14 seconds.
The view scripts and the check are those of V2, and the constraints differ from V2's only in comments, so the views are made as in V1 and V2.

The abstract opened the same corner as in V2, with no shape in the GDS there:

::

  open_keepout: Metal1 Metal2 Metal3 Metal4 Metal5 open from 2117.760 1567.320 to 2437.920 1890.000, no shape of Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 there in the GDS

Liberty match
-------------

The worst difference of each group on V3, as the model's pessimism (the flat slack less the model's slack):

============= ======= ======= ======= ====================================================
Ports         slow    fast    typ     Check
============= ======= ======= ======= ====================================================
s_axis inputs +0.1 ps +0.1 ps -0.1 ps setup and hold on ``fe_clk``
s_axis_tready +0.2 ps +0.5 ps +0.2 ps clock to output on ``fe_clk``
m_axis_tready -0.1 ps 0.0 ps  0.0 ps  setup and hold on ``clk``
m_axis        +2.6 ps +0.9 ps +1.6 ps clock to output on ``clk``
scan_in       +0.1 ps +0.1 ps -0.1 ps setup and hold on ``clk``, chain 15 on ``fe_clk``
scan_out      +2.3 ps +1.2 ps +1.1 ps clock to output on ``clk``, chain 15 on ``fe_clk``
============= ======= ======= ======= ====================================================

::

  PASS liberty_match slow: 204 checks, worst difference 0.0026 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match fast: 204 checks, worst difference 0.0012 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match typ: 204 checks, worst difference 0.0016 ns, 0 over 0.0050 ns or one-sided

=============================== ====== ====== ======
Worst difference                slow   fast   typ
=============================== ====== ====== ======
V2                              2.3 ps 1.5 ps 1.7 ps
V3                              2.6 ps 1.2 ps 1.6 ps
=============================== ====== ====== ======

The worst difference at slow is on ``m_axis_tdata[5]`` (early, flat 2.7399 ns, model 2.7373 ns), well inside the 5 ps tolerance.
The reset pins are listed and not judged, as before.
Flat, the wire to the synchronizers at slow, setup included, takes less than on the layout of V2:

============================ ========= =========
Reset wire at slow           V2        V3
============================ ========= =========
``rst_n``                    1.579 ns  0.867 ns
``fe_rst_n``                 0.591 ns  0.577 ns
============================ ========= =========

::

  rst_n path_delay setup: flat 0.8666, model -
  fe_rst_n path_delay setup: flat 0.5765, model -

Figures of the models
---------------------

The clock-tree arcs are read for the rising edge at a clock slew of 0, as in V1.

============================================== ======== ================ ================
Figure                                         Corner   V2               V3
============================================== ======== ================ ================
``clk`` clock-tree arc, earliest and latest    slow     1.550, 2.571 ns  1.331, 2.338 ns
                                               typical  1.002, 1.670 ns  0.843, 1.541 ns
                                               fast     0.694, 1.149 ns  0.578, 1.079 ns
``fe_clk`` clock-tree arc, earliest and latest slow     0.424, 1.379 ns  0.426, 1.341 ns
                                               typical  0.276, 0.857 ns  0.271, 0.849 ns
                                               fast     0.192, 0.569 ns  0.187, 0.573 ns
minimum period, ``clk`` and ``fe_clk``         slow     7.181, 5.195 ns  7.136, 5.946 ns
                                               typical  4.463, 3.258 ns  4.516, 3.741 ns
                                               fast     3.000, 2.145 ns  2.979, 2.486 ns
============================================== ======== ================ ================

The flat side of the check gives the ports' timing at the pins, against the clock edge at the clock pin (worst of each group):

============================================== ======== ================== ==================
Figure                                         Corner   V2                 V3
============================================== ======== ================== ==================
``s_axis`` inputs, setup and hold              slow     -0.552, 0.947 ns   -0.506, 0.889 ns
                                               typical  -0.336, 0.590 ns   -0.319, 0.566 ns
                                               fast     -0.228, 0.385 ns   -0.225, 0.379 ns
``s_axis_tready``, clock to output             slow     2.002 to 2.233 ns  2.113 to 2.402 ns
                                               typical  1.240 to 1.382 ns  1.299 to 1.483 ns
                                               fast     0.816 to 0.909 ns  0.855 to 0.970 ns
``m_axis_tready``, setup and hold              slow     0.032, 1.923 ns    0.752, 1.234 ns
                                               typical  -0.063, 1.259 ns   0.372, 0.840 ns
                                               fast     -0.124, 0.874 ns   0.153, 0.610 ns
``m_axis`` outputs, clock to output            slow     2.892 to 3.317 ns  2.658 to 3.093 ns
                                               typical  1.850 to 2.115 ns  1.720 to 1.991 ns
                                               fast     1.253 to 1.426 ns  1.186 to 1.362 ns
============================================== ======== ================== ==================

The largest change is on ``m_axis_tready``, whose setup time at slow rose by 0.72 ns and whose hold time fell by 0.69 ns.
Its cause, like that of the shorter wire from ``rst_n`` to its synchronizers (1.579 to 0.867 ns), was not traced.
The V2 figures in these comparisons are those of V2's layout, which came before runs R6 and R7, not those of S2.
Read later on the layouts of S2 and S4 (integration notes, port timing), the ``m_axis_tready`` change between them (0.471 to 0.752 ns setup) comes from the smaller delay cell at the ``clk`` port that lengthens the register tree, and the ``rst_n`` wire did not change (0.874 and 0.867 ns); the part between V2 and S2 was not traced.

Clock tree and SRAM clock lead
------------------------------

The flow's own report of the SRAM clock lead (``final/sram_lead.txt``, latest rising arrivals at slow) places the SRAM clock pins of ``clk`` at 1.546 to 1.592 ns, against a mean register arrival of 2.516 ns, and the landing stores' ``fe_clk`` pins at 0.551 and 0.557 ns, against 1.508 ns.
Its leads run from 0.924 ns (port B of ``u_engine0.u_llr``) to 0.969 ns (``u_engine0.u_metric1``).

``make targets`` in S4 times the same pins on the final layout's extraction and measures the leads against the mean of the latest rising arrivals at every register of the clock:

::

  PASS clock_tree    clk at slow: 10362 registers, insertion 2.444 to 2.603 ns (mean 2.507), skew 0.159 ns; limits: skew 0.235 ns, insertion 3.0 ns
  PASS clock_tree    fe_clk at slow: 243 registers, insertion 1.494 to 1.511 ns (mean 1.503), skew 0.017 ns; limits: skew 0.29 ns, insertion 3.0 ns
  PASS sram_lead     12 SRAM clock pins lead their clock's mean register arrival by 0.916 to 0.967 ns at slow (wanted 0.9 to 1.0 ns)

=========================================== ================== ==================
Figure at slow                              S2 and V2          S4
=========================================== ================== ==================
SRAM clock leads (targets check)            0.895 to 0.965 ns  0.916 to 0.967 ns
``clk`` SRAM clock pins (flow's report)     1.665 to 1.741 ns  1.546 to 1.592 ns
``clk`` mean register arrival (flow)        2.654 ns           2.516 ns
``fe_clk`` SRAM clock pins (flow's report)  0.501, 0.525 ns    0.551, 0.557 ns
``fe_clk`` mean register arrival (flow)     1.477 ns           1.508 ns
=========================================== ================== ==================

The leads before are those of S2's targets check, and the other figures before are V2's reading of the flow's report.
The skew of the targets check is the spread of the latest arrivals over all registers of the clock, not a skew between launching and capturing registers.
Note that its arrivals include the constraints' driving cell (``sg13g2_buf_4``) at the clock ports, which the models leave out, so they are not the models' arcs.

Not run
-------

``abstract-selftest`` and ``liberty-match-selftest`` were not run, and ``make handoff`` did not rebuild the views.
The reading of the models by OpenSTA's own ``sta``, done by hand in V2, was not repeated.
As in V1 and V2, no shift-mode model was written and the abstract was not placed in a chip's floorplan.
The sign-off S4 ran beside V3 on the same build and finished after it (``SIGNOFF PASS clinker_tic: 29 passed``), and its figures are not part of this record.
