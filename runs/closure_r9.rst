Runs R9 and R9a: the clk skew mended in the ECO stage
=====================================================

Run R9 built the ECO stage of R8b from scratch on commit 7790250, where the flow's scripts carry the comment style of S3.
It made the same ECO edits as R8b and the same layout: the twelve SRAM clock leads lay at 0.917 to 0.968 ns, sign-off's setup slack was +0.677 ns, and ``make targets`` failed ``clock_tree`` alone::

    FAIL clock_tree    clk at slow: 10362 registers, insertion 2.444 to 2.679 ns (mean 2.508), skew 0.236 ns; limits: skew 0.235 ns, insertion 3.0 ns

The 24 latest registers (``u_sample0``'s read data and ``u_chest``'s ``high0`` and ``high1``) sit behind three leaves, ``clkbuf_leaf_347__000522_`` to ``clkbuf_leaf_349__000522_``, all ``sg13g2_buf_4``.
Those three hang at the far end of ``clknet_7_50__f__000522_``, about 210 um south of its driver, while its other four leaves lie beside it.
The net carries 0.198 pF of wire from an ``sg13g2_buf_8``, so the far leaves see a 0.25 ns edge against 0.19 ns at the near ones, and switch 0.10 ns later::

    clkbuf_7_50__f__000522_/X    sg13g2_buf_8  arr 2.3028 slew 0.1819
    clkbuf_leaf_348__000522_/A   sg13g2_buf_4  arr 2.3950 slew 0.2503  out arr 2.6775
    clkbuf_leaf_351__000522_/A   sg13g2_buf_4  arr 2.3258 slew 0.1857  out arr 2.5750

The next register after these 24 comes at 2.603 ns, 0.07 ns earlier, so the skew rests on one net.
The earliest registers, ``u_llr``'s read data behind ``clkbuf_leaf_769__000522_`` at 2.444 ns, lie on another branch behind the same clock gate (``u_engine0.u_gate``) and were left alone.
Timed in place on R9's extracted wires, ``sg13g2_buf_16`` for that net's driver foretold a skew of 0.159 ns, with the mean register arrival unchanged (2.5076 against 2.5079 ns).
Sizing up the leaf ``clkbuf_leaf_348__000522_`` made the skew worse (0.239 ns as ``sg13g2_buf_8``, 0.251 ns as ``sg13g2_buf_16``), and the three leaves together as ``sg13g2_buf_8`` gave 0.191 ns.

R9a (commit 4bc5c91) adds that step to the ECO stage, after the repair and before the leads are set.
It finds the latest ``clk`` register on extracted wires, tries its leaf and the buffer that feeds the leaf at each larger size, timed in place, keeps a size that narrows the skew by 5 ps or more and routes it incrementally::

    eco: clkbuf_leaf_348__000522_ made sg13g2_buf_8 foretells a clk skew of 0.239 ns, from 0.235 ns
    eco: clkbuf_leaf_348__000522_ made sg13g2_buf_16 foretells a clk skew of 0.251 ns, from 0.235 ns
    eco: clkbuf_7_50__f__000522_ made sg13g2_buf_16 foretells a clk skew of 0.159 ns, from 0.235 ns

The router left 0 violations after that edit, and the leads then took the same edits as in R9, each within 13 ps of its forecast.
The far leaves now see a 0.18 ns edge and switch at 2.585 to 2.590 ns, and the latest registers are those of ``u_reset_sync``, ``u_dispatch`` and ``u_engine0.u_ctrl`` at 2.603 ns.
The ECO stage and the final stage together took 85 s, and a second build of the same commit gave a byte-identical final DEF.

=================================== ======= =======
SRAM clock pin                      R9      R9a
=================================== ======= =======
``u_engine0.u_llr.u_mem/A_CLK``     0.943   0.942
``u_engine0.u_llr.u_mem/B_CLK``     0.917   0.916
``u_engine0.u_metric0.u_mem/A_CLK`` 0.950   0.950
``u_engine0.u_metric1.u_mem/A_CLK`` 0.968   0.967
``u_engine0.u_metric2.u_mem/A_CLK`` 0.956   0.956
``u_engine0.u_sample0.u_mem/A_CLK`` 0.944   0.943
``u_engine0.u_sample1.u_mem/A_CLK`` 0.922   0.921
``u_landing0.u_mem/A_CLK``          0.951   0.951
``u_landing0.u_mem/B_CLK``          0.960   0.960
``u_landing1.u_mem/A_CLK``          0.955   0.955
``u_landing1.u_mem/B_CLK``          0.931   0.931
``u_outbuf.u_mem/A_CLK``            0.939   0.939
=================================== ======= =======

The leads are in ns at slow, as ``make targets`` reads them.

===================================================== =============== ===============
Figure                                                R9              R9a
===================================================== =============== ===============
``clk`` register skew at slow (targets)               0.236           0.159
``clk`` insertion at slow (targets)                   2.444 to 2.679  2.444 to 2.603
``clk`` register skew at fast (targets)               0.145           0.150
``fe_clk`` register skew at slow and fast (targets)   0.017, 0.019    0.017, 0.019
clock skew (sign-off's figure)                        0.224           0.151
setup slack, slow (sign-off)                          +0.677          +0.677
hold slack, slow (sign-off)                           +0.268          +0.336
hold slack, fast (sign-off, shift mode)               +0.089          +0.089
router violations (sign-off)                          0               0
``make targets``, items met                           13 of 14        14 of 14
``make correlation``, targets met                     1 of 3          1 of 3
===================================================== =============== ===============

The worst setup path is the one of R8b, and neither of its registers lies behind the edited buffer::

    Startpoint: u_engine0.u_regen.step[0]$_DFFE_PP0P_
    Endpoint: u_engine0.u_regen.res_e0[27]$_DFF_P_
         1   55.9255    0.8635    0.7465    8.7774 ^ _135266_/Y (sg13g2_o21ai_1)
                                            0.6772   slack (MET)

Its last net (``_047797_``) has the same wires in the route stage's DEF as in the ECO stage's, so the ECO does not touch it.
The path's cells and places are those of the release layout, and the loss against S2's +0.787 ns comes from the detailed route, which took that net, driven by an ``sg13g2_o21ai_1``, 206 um up Metal4.
No repair answers it, because no end fails.

The correlation check misses the same two of its three targets in R9 and R9a.
The per-layer fit passes (capacitance 0.961 to 1.064 of the table), but 985 of the worst 1,000 endpoints lie within the window, against 991 in S2, and the clock-tree margin (0.32 ns) no longer covers its stage's largest loss (0.405 ns), nor does the placement margin (0.42 ns) cover 0.546 ns::

    FAIL window      985 of 1000 within +-5% of the period, 15 outside, 0 missing; mean offset +0.113 ns, largest 1.40 windows
      place  clk      1000   0.420  +0.130  +0.259  +0.287  +0.546  not covered
      cts    clk      1000   0.320  -0.025  +0.101  +0.164  +0.405  not covered

R9 ran the flow from scratch (``make final``), and R9a ran the ECO and final stages again.
Each was followed by ``make targets correlation CHECK_STAGE=eco`` and by the sign-off's slack, electrical, clocks and routing checks (``--only``), and those four checks passed on both layouts.
No whole sign-off was run, and the routed netlist's equivalence, the scan shift, the views, the pictures and the integration notes were not rebuilt or checked on this layout.
