SRAM clock leads, DOUT registers and the clock gates' pre-tree latency: runs E27 to E30 and T19 to T20
=======================================================================================================

These runs took the derivative from release 2.2 (E26 and T18) to the layouts of release 2.3, E30 and T20.
Release 2.2 had two own checks miss on its own engine: two SRAM clock leads short (``levels-sram-lead``) and one SRAM DOUT register 95 um from its pin (``check-place-levels``).
Runs named E are builds of the engine and T builds of the top, each by the flow in a folder of its own on a copy of the working tree taken when the run started; a second seed is named ``s2`` (``PNR_SEED=2``).
E27 to E29 and T19 ran with 6 threads, E30, E30s2, T20 and T20s2 with 4; the build folder then rebuilt E30 and T20 with 6 threads at commit 3e7beac, which gave their final DEFs exactly (checksums 381b22c5 and c578682d), and a second build of E30s2 with 6 threads gave E30s2's (1f4d710b), so the thread count does not change the layouts.
Each build was followed by ``make correlation`` at its level (runs C-E27 and so on).
The flat block's final DEF, rebuilt by the flow of E30's working tree in a folder of its own, is still S5's (0c017048).

The SRAM DOUT registers
-----------------------

The placement holds each DOUT register by its pin while the global placer runs and then releases it to legalization.
On E26 the timing repair after placement (its legalization) moved ``u_sample1.rdata[41]`` 72 um along its row after the release, to 94.7 um from its pin, against the plan's 50 um.
The flow now fixes every DOUT register where the legalizer put it, before that repair, and keeps it fixed to the end (``SRAM_REG_FIXED`` at both levels of the derivative, ``flow/place.tcl``); the repairs may still size them, and move the cells round them.

============================== ========== ========== ========== ========== ==========
Farthest DOUT register, um     E26        E27        E29s2      E30        E30s2
============================== ========== ========== ========== ========== ==========
from its pin (placed)          94.7       32.1       33.3       24.8       34.4
registers fixed                0 of 334   334        334        334        334
============================== ========== ========== ========== ========== ==========

``make check-place-levels`` passes E30 and T20 (334 and 96 DOUT loads, none over 50 um), and the same check pointed at E30s2 and T20s2 passes both.

The SRAM clock leads
--------------------

On E26 ``u_sample0`` and ``u_sample1`` led the engine's registers by 0.873 and 0.847 ns at slow.
Each branch held one ``sg13g2_dlygate4sd3_1`` (0.60 ns) between its landing buffer and its pin buffer, ``u_sample1``'s pin at 1.655 ns against the registers' mean at 2.501 ns.
The ECO's skew sizing had brought the registers 0.094 ns earlier than at the tree (2.595 to 2.501 ns), and the routed lead trim, which sets the leads on the sign-off's tree after that sizing, could shorten a branch only by swapping or removing its last delay cell: ``sg13g2_dlygate4sd2_1`` in its place would have taken 0.26 ns off, past the band, so no edit came nearer the lead than none.
The trim may now also swap or remove the last delay cell and add another in one edit (``SRAM_LEAD_EDIT_PAIRS`` at both levels, ``flow/cts.tcl``), for example on E30 ``u_metric0``, which led by 0.753 ns on the first routed round: its delay cell made an ``sg13g2_dlygate4sd2_1`` and an ``sg13g2_buf_1`` added, foretold 0.953 ns, routed 0.939 ns.

============================== ====== ====== ====== ====== ====== ====== ======
Lead at slow, ns               E26    E27    E27s2  E29    E29s2  E30    E30s2
============================== ====== ====== ====== ====== ====== ====== ======
``u_llr``, port A              0.948  0.968  0.972  0.950  0.933  0.938  0.965
``u_llr``, port B              0.951  0.957  0.920  0.946  0.968  0.933  0.966
``u_metric0``                  0.934  0.932  0.971  0.965  0.965  0.939  0.945
``u_metric1``                  0.940  0.940  0.963  0.945  0.952  0.963  0.955
``u_metric2``                  0.967  0.960  0.929  0.962  0.960  0.937  0.971
``u_sample0``                  0.873  0.959  0.956  0.929  0.921  0.970  0.944
``u_sample1``                  0.847  0.921  0.921  0.949  0.950  0.949  0.929
============================== ====== ====== ====== ====== ====== ====== ======

On T20 the top's five store clock pins lead by 0.935 to 0.955 ns, and the engines' clock pins by 2.770 and 2.807 ns against E30's insertion of 2.793 ns.

``make levels-sram-lead`` passes E30 and T20 (14 of 14 items).
Pointed at E30s2 with T20s2, its seven engine pins and five top pins pass; its two engine-pin items fail there because T20s2 was built on E30's views, whose insertion is 2.793 ns, and the check compares its leads (2.731 and 2.723 ns) with E30s2's (2.409 ns), so those two items do not apply to that pair.

The clock gates' latency before the tree
----------------------------------------

E27 had both fixes and every lead and DOUT register in place, but routed with -1.12 ns at slow (the flow's final report):

::

  Startpoint: cfg_tag[12]$_DFFE_PP_ ...  Endpoint: ob_data[12] (output port clocked by clk)
  hold30251/X (sg13g2_dlygate4sd3_1)  0.69   hold30252/X (sg13g2_dlygate4sd3_1)  0.65
  hold30253/X (sg13g2_dlygate4sd3_1)  0.67   hold30254/X (sg13g2_dlygate4sd2_1)  0.37
                                 -1.12   slack (VIOLATED)

The delay cells came from the placement's hold repair, which found 13 endpoints short of hold on E26 as on E27 and put about 2.6 ns on each.
Timed on E27's placement, ``cfg_tag[12]``'s clock showed ``-1.600 clock network delay (ideal)``: release 2.2 gives the registers' clock gate ``u_gate.u_icg/CLK`` its lead of 1.6 ns as ideal latency before the tree, and the timer carries a pin's ideal latency on to the sinks behind it.
Every register behind that gate captured and launched 1.6 ns early before the tree: paths from the ungated registers and the inputs into them looked 1.6 ns worse than they are (E26's placement repaired ``load_valid`` to ``word_data1[47]`` at -0.411 ns), and paths from them to the outputs looked better, with holds 1.6 ns short.
The gates' outputs now take zero latency before the tree (E28); the gates' own enable paths are timed as before (+2.11 and +1.31 ns on E27's placement, unchanged).
E28 kept the zero in the SDC that the tree stage writes, so the ECO and the final report timed every gated register as ideal (-0.92 ns on E28, -0.75 ns on E28s2, against a reference register at zero); the hook after the tree now takes it off with the gates' leads (E29).

================================= ========= ========= ========= ========= ========= =========
Flow's final report, slow, ns     E26       E27       E28       E29       E29s2     E30
================================= ========= ========= ========= ========= ========= =========
worst setup                       +0.52     -1.12     -0.92     +0.71     +0.50     +0.46
placement hold endpoints          13        13        58        58        46        61
================================= ========= ========= ========= ========= ========= =========

E30s2 has +0.53 ns.

The timeslot inputs
-------------------

C-E29s2 found the placement's stage loss over the margin of 0.82 ns: ``start_tsc[0]`` to ``cfg_tsc[0]`` had +1.342 ns placed and +0.407 ns routed, through 0.403 pF of wire behind an ``sg13g2_buf_8`` and an ``sg13g2_buf_2`` with 0.907 ns.
The pins stand at the north edge (y = 2,135 um) and the registers had gone 1.24 mm south, toward their loads.
As the load data's registers already were, the registers behind ``start_tsc`` are now held under their pins while the placer runs (``PLACE_PORT_REGISTERS``), so that the port's 40% goes into the pin's own rows and the wire south has the whole period (E30: 154 registers held).

Correlation and stage margins
-----------------------------

============================ ========= ========= ========= ========= ========= ========= ========= =========
Figure                       C-E29     C-E29s2   C-E30     C-E30s2   C-T19     C-T20     C-T20s2   C-T18
============================ ========= ========= ========= ========= ========= ========= ========= =========
endpoints in the window      932       982       913       923       875       885       872       933
largest placement loss, ns   0.675     0.935     1.140     0.832     0.994     0.846     0.895     --
largest tree loss, ns        0.558     0.758     1.079     0.600     0.806     0.666     0.816     --
synthesis loss, ``clk``, ns  --        --        --        --        1.921     2.175     2.122     2.125
margins covered              yes       no        no        no        yes       no        no        no
============================ ========= ========= ========= ========= ========= ========= ========= =========

The engine's margins (0.82 ns at every stage) are those of release 2.2; the top's are clk 1.99, 1.63 and 1.55 ns and fe_clk 0.71 ns.
On E30 the placement's and the tree's largest losses, 1.140 and 1.079 ns, are the multiplier registers ``u_ls.mul[6].high[22]`` and its neighbours (+1.421 ns placed, +0.281 ns routed, +0.460 ns at the final report).
Their path crosses ``u_sample1``: ``load_slew26901``, an ``sg13g2_buf_4`` at (1568, 1402) um north of the store, drives 0.383 pF to ``load_slew27285`` at (1652, 1043) um south of it, which then takes 0.987 ns.
``u_sample1`` stands at the engine's east edge (x = 871.7 to 1656.2 um), 10.4 um from the die's edge, and only Metal5 crosses a store, east to west, so the net runs round the store's west end (Metal4 at x = 891 um), about four times its span; the placement and the tree time it straight.
On E30s2 the placement's largest loss is ``load_valid`` to ``even_data0[26]`` (0.832 ns), the input's fan-out, as in release 2.2.
Neither was changed here: the margins of release 2.2 do not cover E30 or E30s2, and the top's do not cover the synthesis stage of T20 or T20s2; ``signoff/pending`` lists both levels' correlation.
The top's wire table is over 10% off on Metal2 on T20 and T20s2 (the fit 0.735 of the table's capacitance on T20).

Global routing of the engine: E30 has 1,559 congested cells and its tightest area at 134% (x = 0 to 29 um, y = 1,728 to 1,757 um, beside ``u_sample0``), against 355 and 116% on E29 and 183 and 113% on E30s2; detailed routing left no violation on any of them.
The top: T20 206 congested cells, tightest 118%; T20s2 314, 108%.

Across the levels
-----------------

The build folder's E30 and T20 (commit 3e7beac) were judged by the own checks across the levels (``make levels-own-checks``), run FT7 for flat timing and VM10 for the views.
FT7 passes every item (29 of 29): the worst setup is +0.281 ns at slow, ``u_ls.state[3]`` to ``u_ls.mul[6].high[22]`` in both engines, the net round ``u_sample1`` above; the worst hold +0.057 ns at fast in the shift mode (``fe_rst_n`` to ``u_fe_reset_sync.stage1``), and the spread over every ``clk`` register of both levels 0.182 ns at slow (3.501 to 3.683 ns: each engine 0.174 ns, the top 0.118 ns).
It now lists the worst paths through each engine's ``start`` and ``rst_n``:

=============================================== ========== ========== ========== ==========
Worst slack through the engine's pin, ns        slow setup slow hold  fast setup fast hold
=============================================== ========== ========== ========== ==========
``u_engine0/start``                             +2.228     +0.766     +5.403     +0.213
``u_engine1/start``                             +1.996     +0.961     +5.328     +0.276
``u_engine0/rst_n``                             +1.694     +1.588     +5.187     +0.546
``u_engine1/rst_n``                             +0.552     +2.606     +4.705     +0.977
=============================================== ========== ========== ========== ==========

Every worst setup through these pins ends at the stores' clock gate ``u_gate_mem.u_icg/GATE``, from ``u_dispatch.start[k]`` or from ``u_reset_sync.stage2``; the holds end at ``cfg_table[52]`` and the removals at ``u_chest.take_high``.
In the shift mode ``rst_n`` comes from the port through the ``test_mode`` multiplexer, +15.409 ns at worst to ``u_engine1``'s gate.

VM10 finds 54 checks over 5 ps in its 12 sessions, every one with the engine's views the more pessimistic, by 6.4 to 24.0 ps: the setup of ``ob_data[21]``, ``[25]``, ``[26]`` and ``[28]`` and the hold of ``ob_data[21]`` and ``[30]`` and of ``load_data0[7]`` and ``[10]`` (VM9 on E26 and T18: 37 up to 30.5 ps).
The check stays listed, with the cause and the attempts of ``closure_d2.rst`` and ``closure_d3.rst``.
``make levels-hold-buffers`` passes (engine 0.73% of its cell area, top 0.40%), and ``make equiv-levels`` proves each level's netlist equal to its RTL and finds each self-test's broken gate.

.. image:: layout_engine.png
   :width: 240
   :alt: Routed engine of run E30

.. image:: layout_dual.png
   :width: 400
   :alt: Routed top of run T20, engines as their abstracts

``layout_engine.png`` and ``layout_dual.png`` are the routed engine of E30 and top of T20, the top with the engines as their abstracts (``make engine-pictures dual-pictures``, scaled as ``runs/runs.rst`` says).
``u_sample1`` is the store at the east edge of the third row, with no passage east of it.

Runs stopped or not kept
------------------------

T19 (the top on E29's views, 6 threads) was built and measured (setup +0.86 ns, leads 0.921 to 0.969 ns, engine pins 2.540 and 2.474 ns against E29's 2.507 ns, C-T19 in the table) and then superseded by E30.
T19s2 was stopped in its placement when E29 was superseded.
E31s2, the repeat of E30s2 with 6 threads, was stopped after its final DEF (equal to E30s2's), before its correlation.
