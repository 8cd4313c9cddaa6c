Correlation runs C5 to C7
=========================

Runs C1 to C4 fitted the per-layer table and set the stage margins on the layout before three later changes: the stores' own clock gate (R5), the scan reorder and scan-enable tree (K2), and the SRAM lead measured as sign-off measures it.
Run R6 built the design with all of them (``make final``, 6 threads), and its correlation check missed all three measurements again:

::

  Metal2    20.5%    0.1591    0.1790    1.125  ...  over tolerance
  FAIL layer_rc    every judged layer's fit within 10% of the table (over: Metal2)
  FAIL window      950 of 1000 within +-5% of the period, 50 outside, 0 missing; mean offset +0.204 ns, largest 1.50 windows
    place  clk      1000   0.420  +0.212  +0.348  +0.388  +0.585  not covered

Each of C5 to C7 built the layout in a work tree of its own (``make final correlation``, 6 threads) and was judged by the same check.

Causes and attempts
-------------------

Refit (C5).
The factors of C1's layout read Metal2 12.5% light on R6, where the scan reorder and the repairs had moved wire onto it.
They were fitted again on R6's extraction (``make layer-rc-fit``) and every layer came within 3.6%.

Repair after the tree (C5).
On R6 the worst endpoints lost 0.21 ns at the median between placement and the tree, and the built clocks explained little of it.
On the equalizer's combiner path from ``u_eq.u_irc.operand[22]`` to ``branch0_i[31]``, for example, the launch and capture clocks cost 0.06 ns after reconvergence pessimism was removed, while the data path grew from 5.900 to 6.386 ns: the repair after the tree had downsized six of its cells (``inv_8`` to ``inv_4``, ``buf_2`` to ``buf_1`` and others) although the path met.
As on global routes (C3), the repair after the tree now keeps to failing paths.
The median loss from placement to the tree fell from +0.24 to +0.09 ns on the multipliers.

SRAM lead under the derates (C6, C7, not kept).
The read data registers lost 0.28 ns between placement and the tree in C5, because the built branches to a macro and to its registers share only the port, and the 5% derates take about 0.1 ns from each.
Giving the macro clock pins the lead as the derates see it before the tree (0.73 ns for the read data, 1.17 ns for the inputs, from the 2.7 ns register insertion) centred that class (+0.04 ns at the median), but the read data registers then filled 398 of the worst 1,000 endpoints, and the multipliers that remained lost more: 916 and 941 endpoints in the window.
C6 also raised the placement margin to C5's largest loss (0.46 ns), and C6's largest loss rose to 0.722 ns.
Neither change was kept.

Results
-------

=================================== =========== =========== =========== ===========
Figure                              R6          C5          C6          C7
=================================== =========== =========== =========== ===========
layers within 10% (worst ratio)     no (1.125)  yes (1.036) yes (0.923) yes (1.065)
endpoints within the window         950         985         916         941
offset, median (ns)                 +0.212      +0.123      +0.067      +0.054
placement loss, p90 / largest (ns)  0.348/0.585 0.302/0.450 0.363/0.722 0.322/0.553
placement margin (ns)               0.42        0.42        0.46        0.42
clock-tree loss, p90 / largest (ns) 0.067/0.248 0.101/0.312 0.167/0.535 0.099/0.430
clock-tree margin (ns)              0.32        0.32        0.32        0.32
=================================== =========== =========== =========== ===========

C5's settings are kept: table refitted on R6, repair after the tree kept to failing paths, margins as set from C3.
The largest losses that remain sit on a few regenerator and combiner registers fed by long nets from the middle-row sample store, as in C4, and change from one layout to the next with the cells that the repairs touch.
The check's bar is the largest loss of the worst 1,000 endpoints, and no margin set from one run has covered the next run's largest loss.
The measurement stays open in ``signoff/pending`` with the figures of the closure run.
