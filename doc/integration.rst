Clinker-TIC integration notes
=============================

Clinker-TIC is delivered as one hard block, ``clinker_tic``, of 2437.92 x 1890.00 um on IHP SG13G2, with one engine and nine SRAM macros.
It is placed in the chip as a macro, timed by its Liberty models, and joined to the chip's power grid on TopMetal1 and TopMetal2.
A 300 x 300 um keep-out at the northeast corner of its core is left for the chip's process monitor.
The ports and their behaviour are specified in the interface document, and this document gives what the chip must provide around the block.

The layout handed over is S6 (final DEF checksum 8ef9b74d), which passed the whole sign-off run S6, and its views were gathered and checked by the views run V10 (``make handoff``) on the same build.
``signoff/pending`` lists one of the block's own checks, its correlation.
Figures come from S6 and V10 unless another run is named.

Clocks
------

============ ========== ========= ====================================================================
Clock        Period     Mode      Source
============ ========== ========= ====================================================================
``clk``      7.8125 ns  func      core, 128 MHz
``fe_clk``   9.615 ns   func      front end, 8 times the 13 MHz reference, asynchronous to ``clk``
both         40 ns      shift     tester, 25 MHz, ``scan_en`` = 1, ``test_mode`` = 1
============ ========== ========= ====================================================================

Each clock port drives its own tree inside the block, and the block holds no crossing other than its own synchronizers, so the chip may treat the two clocks as asynchronous.
Both clocks must run while either reset is asserted.

The insertion delay from a clock port to the block's clock pins is given by the models' clock-tree arcs.
The latest pins are registers, and a chip that balances its own registers against the block's balances them against that figure.
In S6, ``make targets`` timed the latest rising arrival of ``clk`` at each of the block's 10,362 registers at slow between 2.431 and 2.560 ns, with a mean of 2.490 ns.
Its skew of 0.129 ns is the spread of those arrivals over the whole tree, not a skew between launching and capturing registers.
These arrivals include the constraints' driving cell at the clock port, which the models leave out.

================================================== ================== ================== ==================
Figure (V10)                                       slow               typical            fast
================================================== ================== ================== ==================
``clk`` insertion delay, earliest to latest pin     1.299 to 2.295 ns  0.833 to 1.490 ns  0.564 to 1.025 ns
``fe_clk`` insertion delay, earliest to latest pin  0.419 to 1.360 ns  0.272 to 0.851 ns  0.192 to 0.569 ns
model's minimum period, ``clk`` and ``fe_clk``     6.964, 5.352 ns    4.414, 3.449 ns    2.977, 2.329 ns
================================================== ================== ================== ==================

The insertion delays are the models' clock-tree arcs for the rising edge at a clock slew of 0.

The earliest pins are the SRAM clock pins, which lead the registers of their clock.
Each SRAM clock pin is taken off the tree 0.9 to 1.0 ns ahead of the mean register arrival of its clock at slow, so that the SRAMs' clock to output fits the period.
In S6 all twelve pins lead by 0.916 to 0.983 ns at slow, as ``make targets`` measures.
The lead lies inside the block and needs nothing from the chip, but it is the reason the insertion delay has a wide spread.

The models' clock-tree arcs count only where the chip's clock is propagated.
On an ideal clock they move the block's clock edge early by the insertion delay, and its port timing is then wrong by that much.

Resets
------

============ ========== ============================================== ==========================================
Reset        Active     Minimum assertion                              Wire to the synchronizers at slow (V10)
============ ========== ============================================== ==========================================
``rst_n``    low        160 ns with both clocks running                0.916 ns, against the bound of 7.8 ns
``fe_rst_n`` low        160 ns with both clocks running                0.430 ns, against the bound of 7.8 ns
============ ========== ============================================== ==========================================

Both resets are asynchronous and may be released at any time relative to either clock.
At power-up both must be asserted, because the front-end flip-flops are cleared only through the synchronized reset levels.
The stream source on ``s_axis`` must be reset with ``fe_rst_n``, abandon the packet it was sending and start again with a header.

``rst_n`` reaches the core's reset synchronizer ``u_reset_sync`` and the front end's copy ``u_core_reset_fe_sync``, and ``fe_rst_n`` reaches only the front end's synchronizer ``u_fe_reset_sync``.
The core sees the end of a front-end reset through the receiver's drained flag and its synchronizer ``u_rx_drained_sync``, not through ``fe_rst_n``.

The block bounds each reset's wire to the synchronizers it reaches within one core period with ``set_max_delay 7.8 -ignore_clock_latency`` and checks no hold on it.
A Liberty arc cannot carry such a bound, and the models give the resets setup arcs against ``clk`` and ``fe_clk`` instead.
The chip must time its reset nets as asynchronous in the same way (a bound on the delay from its reset driver to the block's pin and no hold check), not by those arcs.

Port timing
-----------

The block's port budgets count from the mean clock arrival at the block's registers.
The chip's logic on the other side of a port must fit in the outside share below, with the driver and load that the block's constraints assume.

========================== ========== =============== ================== ==============================
Ports                      Clock      Outside share   Driver assumed     Load assumed
========================== ========== =============== ================== ==============================
``s_axis`` inputs          ``fe_clk`` 45% (4.327 ns)  ``sg13g2_buf_4``
``s_axis_tready``          ``fe_clk`` 45% (4.327 ns)                     20 fF
``m_axis_tready``          ``clk``    40% (3.125 ns)  ``sg13g2_buf_4``
``m_axis`` outputs         ``clk``    40% (3.125 ns)                     10 fF
``scan_in``, ``scan_out``  own chain  40%             ``sg13g2_buf_4``   10 fF in func, 20 fF in shift
========================== ========== =============== ================== ==============================

The ``s_axis`` inputs are ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast``, and the ``m_axis`` outputs ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``.

The models give each port's timing at the block's pins against the clock edge at its clock pin, insertion delay included, so the chip times the ports with its own clock arrival at the block's clock pins.
A negative setup time means that data may arrive after the edge at the block's clock pin.

============================================= ================== ================== ==================
Figure at the pins (V10, worst of the group)  slow               typical            fast
============================================= ================== ================== ==================
``s_axis`` inputs, setup, hold                -0.537, 0.927 ns   -0.333, 0.585 ns   -0.231, 0.389 ns
``s_axis_tready``, clock to output            1.979 to 2.213 ns  1.231 to 1.375 ns  0.812 to 0.909 ns
``m_axis_tready``, setup, hold                0.260, 1.616 ns    0.088, 1.056 ns    -0.018, 0.742 ns
``m_axis`` outputs, clock to output           2.669 to 3.211 ns  1.703 to 2.028 ns  1.154 to 1.359 ns
============================================= ================== ================== ==================

``m_axis_tready`` is the one input without a register at its pin. It reaches the output and skid registers' load enables directly, which is why its hold time is long.

Because the figures are taken against the edge at the clock pin, they move with the register tree's insertion even where the ports' paths do not change.
The register tree of ``clk`` hangs behind a delay cell at the port (an ``sg13g2_dlygate4sd2_1`` in S6) that lengthens it for the SRAM clock lead, and the setup and hold times at ``m_axis_tready`` follow the tree's arrival at ``u_tx``'s output and skid registers.
Figures at the pins taken from another layout of the block do not apply to this one.

The models' delay arcs are nominal and their setup and hold arcs carry the block's 5% derates.
The chip's own 5% cell derates therefore apply to the block's instance like any cell, and no check derate may be applied to it.
The models carry no clock uncertainty, and the chip adds its own.
Each model matches the flat block within 5 ps at every port (V10: 2.1 ps at slow, 1.5 ps at fast, 2.7 ps at typical, 204 checks a corner), as ``make liberty-match`` measures.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``, each on TopMetal1 and TopMetal2.

=================== ========================================================================
Layer               Grid
=================== ========================================================================
TopMetal2           horizontal straps, 2.2 um wide, 75.6 um pitch, and a 5 um ring round the core
TopMetal1           vertical straps, 2.2 um wide, 75.6 um pitch, and the same ring
Metal5              straps over the SRAMs, crossing their Metal4 supply pins
Metal1              the cells' rails
=================== ========================================================================

The chip joins the block at its TopMetal2 straps and ring, from above.
The block is held to a static IR drop of 3% on each rail from its pins, and dropped 0.17% (2.0 mV) in S6 with its TopMetal2 pins as the sources, at a power of 109 mW on the testbench's workload.
In a hierarchy the drops add, so the block claims 3% of the chip's budget for each rail, of which it uses 0.17%, and the chip's grid must deliver the supply to the block's pins within the rest.

Keep-out
--------

The keep-out runs from (2117.76, 1567.32) to (2417.76, 1867.32) um in the block's coordinates, at the northeast corner of its core.
It holds no cell, no macro and no Metal1 to Metal5 shape of the block.
The block's TopMetal1 and TopMetal2 grid and its ring cross it.

The abstract leaves Metal1 to Metal5 open from the keep-out's southwest corner to the die's northeast corner, through the 22.68 um margin north of the core and the 20.16 um margin east of it.
Its OVERLAP layer gives the block an L-shaped outline with that corner cut out, so the chip may place the process monitor there.
A placer that ignores the OVERLAP layer sees the block's full rectangle, and the monitor must then be placed by hand.
The monitor is placed and routed by the chip, on Metal1 to Metal5 only, and its wiring enters from the north or the east edge of the block, under the ring.
TopMetal1 and TopMetal2 stay the block's, and the chip must not route on them over the keep-out.
The monitor may take its supply from the block's TopMetal1 straps above it, which are pins of ``VDD`` and ``VSS``, through TopVia1 stacks of the chip's own, or from the chip's grid.
The block's IR figure does not include the monitor's current.
The n-well and p-implant of the block's fill cells reach 0.24 and 0.07 um into the keep-out along its west edge (S6's GDS), and the monitor's layout must keep the kit's well spacing to them.

Test
----

``test_mode`` is static, 0 in functional operation and 1 in scan test, where it passes the raw ``rst_n`` to the core flip-flops and opens the clock gates under ``scan_en``.
The flip-flops form 16 scan chains, each within one clock domain, and none inverts (``make scan-shift`` on S6).

============ ========== ============== ============================
Chains       Clock      Length         Ports
============ ========== ============== ============================
0 to 14      ``clk``    690 or 691     ``scan_in[k]``, ``scan_out[k]``
15           ``fe_clk`` 246            ``scan_in[15]``, ``scan_out[15]``
============ ========== ============== ============================

The 10,608 scan flip-flops are balanced within each domain, and no chain may hold more than 1,500.
To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and both resets inactive, and runs both clocks at 40 ns.
Each ``scan_in[k]`` is taken at the rising edge of its chain's clock, and ``scan_out[k]`` gives the chain's last flip-flop through a buffer, so that a pattern appears at the output after as many edges as the chain is long.
The shift mode's constraints time the shift alone, and capture with ``scan_en`` at 0 has no timing mode of its own.

Number of engines
-----------------

The block is built with one engine (``ENGINES`` = 1), which finishes a CS-3 block with three passes in 7,678 cycles (R3), or about 16,700 blocks a second, enough for about 330 timeslots.
A site of 576 timeslots needs two engines, either as two instances of the block or as a build with ``ENGINES`` = 2, which synthesized to 190,585 cells (R0) against 97,566 for one engine (R1).
Runs R0, R1 and R3 were made on earlier RTL and were not repeated on the present one.

Views
-----

``make handoff`` builds every view from a clean checkout and gathers them in ``build/handoff`` with a manifest of their sizes and checksums.

=============================== ================================================== =============== =====
File                            View                                               Make target     Run
=============================== ================================================== =============== =====
``clinker_tic.gds``             layout, SRAMs included                             ``final``       S6
``clinker_tic.lef``             abstract, keep-out open on Metal1 to Metal5        ``views``       S6
``clinker_tic_slow.lib``        Liberty model, functional mode, 1.08 V, 125 C      ``views``       S6
``clinker_tic_fast.lib``        Liberty model, functional mode, 1.32 V, -40 C      ``views``       S6
``clinker_tic_typ.lib``         Liberty model, functional mode, 1.2 V, 25 C        ``views``       S6
``clinker_tic_slow.spef``       parasitics, capacitance times 1.12                 ``views``       S6
``clinker_tic_fast.spef``       parasitics, capacitance times 0.88                 ``views``       S6
``clinker_tic_typ.spef``        parasitics, nominal                                ``views``       S6
``clinker_tic.v``               final netlist                                      ``final``       S6
``clinker_tic_func.sdc``        constraints, functional mode                       ``views``       S6
``clinker_tic_shift.sdc``       constraints, scan shift                            ``views``       S6
=============================== ================================================== =============== =====

The abstract gives the pins with their layers and the obstructions layer by layer.
Each Liberty model is written in a session of its own, with that corner alone loaded, from the functional constraints without their driving cells.
The parasitics are extracted as the sign-off extracts them, so that the typical file is the sign-off's own, and the models are timed with the sign-off's standard-cell Liberty.

Two-engine derivative
---------------------

``clinker_tic_dual`` is a hard block of 3413.76 x 2634.66 um that holds two engines and all 15 SRAM macros, and serves the 576 timeslots of a 72-carrier site.
It is built in two levels: the engine ``tic_engine`` (1666.56 x 2135.70 um) is laid out once and placed twice, as ``u_engine0`` at (20.16, 22.68) um and ``u_engine1`` at (1726.56, 22.68) um, and the top holds the stream units, the landing and output stores and the band over the engines.
The chip places the top as one macro and times it by its Liberty models, as it would the flat block.
Its ports behave as those of ``clinker_tic`` built with two engines, except the scan ports, which are 18 wide (interface, section "Two-engine derivative").

The layouts handed over are the engine's E30 (final DEF checksum 381b22c5) and the top's T22 (327f34f8).
The views were gathered and read back by run V11 (``make handoff-dual``), and the models were measured against flat timing across the levels by run LM-D7 (``make liberty-match-dual``) on the same files.
Figures come from these runs unless another run is named.
The derivative is not signed off.
Its own misses stand in ``signoff/pending``; the whole sign-off runs SE9 on E30 and ST9 on T22 passed.
The figures below describe the layouts as they are.

Pins
~~~~

Each signal pin is a 0.3 x 0.6 um rectangle at the die's edge.

========================================================================================== ===== ====== ==================================================================
Pins                                                                                       Edge  Layer  Place (um along the edge)
========================================================================================== ===== ====== ==================================================================
``rst_n``, ``fe_rst_n``, ``fe_clk``, ``test_mode``, ``scan_en``, ``scan_in[16:17]``        west  Metal3 y 2329.32 to 2357.88
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``scan_out[17]`` west  Metal3 y 2361.24 to 2478.84
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``                   east  Metal3 y 2213.40 to 2256.24
``clk``                                                                                    north Metal2 x 1706.40, over the channel between the engines
``scan_in[0:15]``, ``scan_out[0:16]``                                                      north Metal2 x 398.88 to 3063.36, each chain's pair over its engine's scan pins, 14 and 15 west of the keep-out
========================================================================================== ===== ====== ==================================================================

The west pins lie in the band over ``u_engine0``, and the east pins between the engines' top edge (y 2158.38) and the keep-out.

The engines' signal pins are buffered on both sides.
E30 places a buffer in the rows at each of the engine's pins, and T22 drives each engine input from an ``sg13g2_buf_2`` and takes each engine output into an ``sg13g2_buf_8`` in the band's rows at the pin, all but ``clk``, ``scan_en`` and ``test_mode``, which stay on the top's own trees, and the tied ``engine_id``.
The engine pins thus see stubs of 12 to 20 um of routed wire inside the engine and 10 to 23 um in the top (routed lengths in the final DEFs of E30 and T22).

Power
~~~~~

The block has two supply pins, ``VDD`` and ``VSS``, each on TopMetal1 and TopMetal2.

=========== ===========================================================================================
Layer       Grid
=========== ===========================================================================================
TopMetal2   horizontal straps, 2.2 um wide, 37.8 um pitch, across the whole die and the engines, and a 5 um ring round the core
TopMetal1   vertical straps, 2.2 um wide, 75.6 um pitch: the engines' own straps over each engine, the top's elsewhere, and the same ring
Metal5      straps over the SRAMs of both levels, crossing their Metal4 supply pins
Metal1      the cells' rails
=========== ===========================================================================================

The chip joins the block at its TopMetal2 straps and ring, from above.
The block claims 3% of each rail's static drop from its pins, shared as 2% inside the engines and 1% in the top, and the chip's grid must deliver the supply to the block's pins within the rest of its budget.

=========================== ================ ================
Static IR drop per rail      Used             Run
=========================== ================ ================
engine, from its pins       0.141%           SE9
top, to the engines' pins   0.167%           ST9
together                    0.308%           SE9, ST9 (``make levels-ir``)
=========================== ================ ================

Each figure is the larger of the two rails, from the whole runs SE9 and ST9 on E30 and T22.

Keep-out
~~~~~~~~

The keep-out runs from (3093.60, 2311.98) to (3393.60, 2611.98) um in the block's coordinates, at the northeast corner of its core, and holds no cell, no macro and no Metal1 to Metal5 shape, as in the flat block.
The final DEF's obstructions on Metal1 to Metal5 reach from the keep-out to the die's northeast corner, through the 22.68 um margin north of the core and the 20.16 um margin east of it.
The abstract leaves Metal1 to Metal5 open over that same area, and its OVERLAP layer cuts the corner out of the block's outline (V11: no obstruction of those layers in the opening, and no shape of Metal1 to Metal5 or Via1 to Via4 there in the GDS).
The rules of the flat block's keep-out apply unchanged: the chip places and routes the process monitor on Metal1 to Metal5 only, enters from the north or the east, and keeps off TopMetal1 and TopMetal2 over it.

Clocks
~~~~~~

The clocks, their periods and the shift mode are those of the flat block.
Each engine's clock pin is taken off the top's tree ahead of the top's registers by the engine's own insertion, so that the registers of both levels see the edge together.
The chip's tree must allow for the mean register arrival below at the ``clk`` and ``fe_clk`` ports.

==================================================== ================== ================== ==================
Figure (V11, T22 with E30 at both instances)         slow               typical            fast
==================================================== ================== ================== ==================
``clk``, mean register arrival, 18,990 registers     3.516 ns           2.246 ns           1.510 ns
``clk``, earliest to latest register                 3.411 to 3.611 ns  2.156 to 2.332 ns  1.433 to 1.586 ns
``clk``, the top's 1,738 registers, mean             3.509 ns           2.206 ns           1.478 ns
``fe_clk``, mean register arrival, 246 registers     1.621 ns           1.027 ns           0.694 ns
``clk`` model, earliest to latest clock-tree arc     2.217 to 3.252 ns  1.429 to 2.108 ns  0.987 to 1.445 ns
``fe_clk`` model, earliest to latest clock-tree arc  0.549 to 1.449 ns  0.347 to 0.920 ns  0.239 to 0.626 ns
==================================================== ================== ================== ==================

The arrivals are the latest rising arrival at every register of both levels, linked flat with each level's parasitics, and include the constraints' driving cell at the clock port (``make handoff-dual-arrival``).
The models' arcs are read for the rising edge at a clock slew of 0 and leave that driver out.
The engines' lead is set at slow, where the engines' registers come 0.01 ns after the top's on average, and at fast they come 0.04 ns after.
As in the flat block, the earliest clock pins are the SRAMs', and the models' clock-tree arcs count only where the chip's clock is propagated.
Each SRAM clock pin is meant to lead the mean register arrival of its clock by 0.9 to 1.0 ns at slow.
In E30 and T22 the engine's seven pins lead by 0.933 to 0.970 ns and the top's five by 0.934 to 0.949 ns (``make levels-sram-lead``).
The same check finds the engines' clock pins leading by 2.791 and 2.765 ns, against the engine's insertion of 2.793 ns.

Resets
~~~~~~

Both resets keep the rules of the flat block: each is held low for at least 160 ns with both clocks running, may be released at any time, and is timed by the chip as asynchronous (a bound on the delay to the block's pin and no hold check).

============ ========== ==================================== ===============================================
Reset        Active     Minimum assertion                    Wire to the synchronizers at slow (LM-D7)
============ ========== ==================================== ===============================================
``rst_n``    low        160 ns with both clocks running      0.809 ns, against the bound of 7.8 ns
``fe_rst_n`` low        160 ns with both clocks running      0.413 ns, against the bound of 7.8 ns
============ ========== ==================================== ===============================================

The resets reach the same synchronizers as in the flat block, and ``fe_rst_n`` reaches only ``u_fe_reset_sync``.

Test
~~~~

``test_mode`` and ``scan_en`` act as in the flat block, and the block has 18 chains, none inverting.
The chains through the engines hold only the engines' flip-flops, and their ports reach the engines' scan pins through buffers.

============ ========== ========================== ==========================================================
Chains       Clock      Length                     Flip-flops
============ ========== ========================== ==========================================================
0 to 7       ``clk``    1,078 (3 and 7: 1,079)     ``u_engine0``, one vertical stripe each, chain 0 in the west
8 to 15      ``clk``    1,078 (11 and 15: 1,079)   ``u_engine1``, in the same stripes
16           ``clk``    1,738                      the top's own ``clk`` flip-flops
17           ``fe_clk`` 246                        the top's ``fe_clk`` flip-flops
============ ========== ========================== ==========================================================

The lengths are those of the layouts E30 and T22 (``make scan-shift-dual``), 19,236 flip-flops in all.
The tester shifts every chain at 40 ns, as for the flat block.

Port timing
~~~~~~~~~~~

The port budgets and the driver and load that the constraints assume are those of the flat block (section "Port timing").
The figures below are the flat side of LM-D7, the ports' timing at the pins against the clock edge at the clock pin, worst of each group.

=================================================== ================== ================== ==================
Figure at the pins (LM-D7)                          slow               typical            fast
=================================================== ================== ================== ==================
``s_axis`` inputs, setup, hold                      -0.603, 1.007 ns   -0.389, 0.651 ns   -0.282, 0.447 ns
``s_axis_tready``, clock to output                  2.147 to 2.434 ns  1.350 to 1.529 ns  0.903 to 1.021 ns
``m_axis_tready``, setup, hold                      -1.043, 2.594 ns   -0.669, 1.631 ns   -0.476, 1.102 ns
``m_axis`` outputs, clock to output                 3.564 to 4.224 ns  2.226 to 2.622 ns  1.481 to 1.730 ns
``scan_in``, hold, ``clk`` and ``fe_clk`` chains    2.752, 1.095 ns    1.734, 0.700 ns    1.167, 0.476 ns
``scan_out``, earliest clock to output, same        3.758, 2.023 ns    2.365, 1.270 ns    1.587, 0.847 ns
=================================================== ================== ================== ==================

The models follow the flat block's conventions: nominal delay arcs, setup and hold arcs carrying the block's 5% derates, no clock uncertainty.
They are models of the functional mode, whose constraints except the setup of every scan port and keep its hold (interface, section "Two-engine derivative", paragraph "Scan port timing"), so ``scan_in`` has hold arcs only and ``scan_out`` its clock-to-output arcs.
Scan setup is therefore not in the models.
It belongs to the shift mode, which keeps 40% of its 40 ns period outside the block for the scan ports, as the shift constraints give, and has no model.

``make liberty-match-dual`` times each model against both levels linked flat, port by port, with the constraints' port exceptions on both sides.
In LM-D7 every stream and scan port agrees within 5 ps at each corner but one check at slow.
The latest clock to output of ``m_axis_tdata[3]`` is 6.2 ps later in the slow model than in flat timing (4.1175 against 4.1113 ns), so the model is the more pessimistic there, and ``signoff/pending`` lists the miss.
The next worst check at slow is 4.5 ps.

====== ======== =============== ====================================== ====================================
Corner Checks   Over 5 ps       Worst (LM-D7)                          Scan ports, worst
====== ======== =============== ====================================== ====================================
slow   176      1               6.2 ps, ``m_axis_tdata[3]`` latest     1.0 ps, ``scan_out[6]`` earliest
fast   176      0               2.6 ps, ``m_axis_tdata[2]`` latest     1.5 ps, ``scan_out[5]`` earliest
typ    176      0               3.0 ps, ``m_axis_tdata[3]`` latest     1.3 ps, ``scan_out[6]`` earliest
====== ======== =============== ====================================== ====================================

The checks count neither the scan ports' setup nor their latest clock to output, which the mode leaves untimed on both sides.
Each engine stands in the top's models as its own Liberty model, and the buffers on both sides of its pins keep the nets split there short (run record "Boundaries, views and stage margins of the two-engine derivative: runs E14 to E18 and T7 to T12", section "The engine's boundary"), so the scan ports that pass through the engines agree with flat timing as closely as the stream ports.
The chip times the scan ports by the models, with no allowance added at ``scan_in``.

Views and corners
~~~~~~~~~~~~~~~~~

``make handoff-dual`` builds both levels' views and gathers them in ``build/handoff_dual`` with a manifest of their sizes and checksums.
It checks that the top's GDS holds the engine's own layout at both instances and that the abstract's opening is clear, reads every view back (the abstract and the models by the place-and-route tool, the netlists, parasitics and constraints by its timer, the GDS by KLayout) and runs the Liberty match.

================================ ================================================= ================
File                             View                                              Corner
================================ ================================================= ================
``clinker_tic_dual.gds``         layout, the engines and all SRAMs included        --
``clinker_tic_dual.lef``         abstract, keep-out open on Metal1 to Metal5       --
``clinker_tic_dual_slow.lib``    Liberty model, functional mode                    1.08 V, 125 C
``clinker_tic_dual_typ.lib``     Liberty model, functional mode                    1.20 V, 25 C
``clinker_tic_dual_fast.lib``    Liberty model, functional mode                    1.32 V, -40 C
``clinker_tic_dual_CORNER.spef`` the top's parasitics                              capacitance times 1.12, 1.0, 0.88
``tic_engine_CORNER.spef``       the engine's parasitics, for both instances       as the top's
``clinker_tic_dual.v``           the top's final netlist, engines as cells         --
``tic_engine.v``                 the engine's final netlist                        --
``clinker_tic_dual_func.sdc``    constraints, functional mode                      --
``clinker_tic_dual_shift.sdc``   constraints, scan shift                           --
================================ ================================================= ================

Each model is written in a session of its own with that corner alone loaded, from the functional constraints without their driving cells, with the engines as their own models at the same corner.
The engine's netlist and parasitics let a chip time the block flat: its netlist is read with the top's, and its SPEF at ``u_engine0`` and ``u_engine1``.

Throughput
~~~~~~~~~~

In the testbench's sustained workload, whose blocks wait in the landing buffer and then load faster than the stream, each engine finishes a CS-3 block with three passes in at most 7,456 cycles of ``clk`` as measured at the ports (the bench of ST9, both engines).
A CS-3 block with three passes sent at stream rate to an idle engine takes 7,699 cycles (the paced run's block sent without gaps, in the bench of ST9), within the 8,000 that the rate needs.
Two engines at 128 MHz then finish at least 2 x 128e6 / 7,699 = 33,200 blocks a second, against the 28,800 that 576 timeslots need.
