Clinker-TIC integration notes
=============================

Clinker-TIC is delivered as one hard block, ``clinker_tic``, of 2437.92 x 1890.00 um on IHP SG13G2, with one engine and nine SRAM macros.
It is placed in the chip as a macro, timed by its Liberty models, and joined to the chip's power grid on TopMetal1 and TopMetal2.
A 300 x 300 um keep-out at the northeast corner of its core is left for the chip's process monitor.
The ports and their behaviour are specified in the interface document, and this document gives what the chip must provide around the block.

The layout and views handed over are those of the whole sign-off run S5 (commit 70642e0), and were gathered and checked by the views run V4 on the same build.
Figures come from S5 and V4 unless another run is named.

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
In S5, ``make targets`` timed the latest rising arrival of ``clk`` at each of the block's 10,362 registers at slow between 2.630 and 2.769 ns, with a mean of 2.698 ns.
Its skew of 0.140 ns is the spread of those arrivals over the whole tree, not a skew between launching and capturing registers.
These arrivals include the constraints' driving cell at the clock port, which the models leave out.

================================================== ================== ================== ==================
Figure (V4)                                        slow               typical            fast
================================================== ================== ================== ==================
``clk`` insertion delay, earliest to latest pin     1.494 to 2.495 ns  0.956 to 1.620 ns  0.654 to 1.112 ns
``fe_clk`` insertion delay, earliest to latest pin  0.443 to 1.355 ns  0.287 to 0.847 ns  0.198 to 0.566 ns
model's minimum period, ``clk`` and ``fe_clk``     7.052, 5.230 ns    4.477, 3.343 ns    3.022, 2.240 ns
================================================== ================== ================== ==================

The insertion delays are the models' clock-tree arcs for the rising edge at a clock slew of 0.

The earliest pins are the SRAM clock pins, which lead the registers of their clock.
Each SRAM clock pin is taken off the tree 0.9 to 1.0 ns ahead of the mean register arrival of its clock at slow, so that the SRAMs' clock to output fits the period.
In S5 all twelve pins lead by 0.931 to 0.979 ns at slow, as ``make targets`` measures.
The lead lies inside the block and needs nothing from the chip, but it is the reason the insertion delay has a wide spread.

The models' clock-tree arcs count only where the chip's clock is propagated.
On an ideal clock they move the block's clock edge early by the insertion delay, and its port timing is then wrong by that much.

Resets
------

============ ========== ============================================== ==========================================
Reset        Active     Minimum assertion                              Timing inside the block at slow (V4)
============ ========== ============================================== ==========================================
``rst_n``    low        160 ns with both clocks running                0.871 ns to its synchronizers, setup in
``fe_rst_n`` low        160 ns with both clocks running                0.475 ns to its synchronizers, setup in
============ ========== ============================================== ==========================================

Both resets are asynchronous and may be released at any time relative to either clock.
At power-up both must be asserted, because the front-end flip-flops are cleared only through the synchronized reset levels.
The stream source on ``s_axis`` must be reset with ``fe_rst_n``, abandon the packet it was sending and start again with a header.

The block bounds each reset's wire to its synchronizers within one core period with ``set_max_delay 7.8 -ignore_clock_latency`` and checks no hold on it.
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

=========================================== ================== ================== ==================
Figure at the pins (V4, worst of the group)  slow               typical            fast
=========================================== ================== ================== ==================
``s_axis`` inputs, setup, hold              -0.506, 0.899 ns   -0.319, 0.568 ns   -0.223, 0.378 ns
``s_axis_tready``, clock to output          2.023 to 2.271 ns  1.252 to 1.404 ns  0.823 to 0.923 ns
``m_axis_tready``, setup, hold              0.051, 1.748 ns    -0.040, 1.146 ns   -0.082, 0.797 ns
``m_axis`` outputs, clock to output          2.841 to 3.343 ns  1.815 to 2.122 ns  1.233 to 1.430 ns
=========================================== ================== ================== ==================

``m_axis_tready`` is the one input without a register at its pin. It reaches the output and skid registers' load enables directly, which is why its hold time is long.

Because the figures are taken against the edge at the clock pin, they move with the register tree's insertion even where the ports' paths do not change.
Between the layouts of S2 and S4 the setup time at ``m_axis_tready`` rose from 0.471 to 0.752 ns at slow and its hold time fell from 1.563 to 1.234 ns.
Its path keeps the same cells, sizes and places on both, from its input buffer through one hold delay cell, and is 0.031 ns slower on S4.
The capture edge came earlier instead: the delay cell at the ``clk`` port that lengthens the whole register tree for the SRAM clock lead was an ``sg13g2_dlygate4sd3_1`` of 0.657 ns (latest) on S2 and an ``sg13g2_dlygate4sd2_1`` of 0.346 ns on S4, so the clock reaches ``u_tx``'s output and skid registers 0.27 to 0.30 ns sooner.
The smaller cell came with the clock-tree step that lengthens the tree only once a delay cell has been timed.
At the sign-off, whose port budgets count from the registers' mean clock arrival, the port's setup and hold slack hardly changed (1.279 to 1.303 ns, 0.811 to 0.863 ns).
The wire from ``rst_n`` to its synchronizers took 0.874 ns on S2 and 0.867 ns on S4, through the same five buffers at the same places, so it did not change between them.
The figures compared in the V3 record (0.032 and 1.923 ns at ``m_axis_tready``, 1.579 ns on ``rst_n``) are those of V2, whose layout came before runs R6 and R7 and is no longer kept, so the part of each change between V2 and S2 was not traced.
On S5 the register tree is longer again (2.630 to 2.769 ns at slow), and the setup time at ``m_axis_tready`` is 0.051 ns and its hold time 1.748 ns (V4).

The models' delay arcs are nominal and their setup and hold arcs carry the block's 5% derates.
The chip's own 5% cell derates therefore apply to the block's instance like any cell, and no check derate may be applied to it.
The models carry no clock uncertainty, and the chip adds its own.
Each model matches the flat block within 5 ps at every port (V4: 4.0 ps at slow, 1.7 ps at fast, 2.6 ps at typical), as ``make liberty-match`` measures.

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
The block is held to a static IR drop of 3% on each rail from its pins, and dropped 0.18% (2.1 mV) in S5 with its TopMetal2 pins as the sources, at a power of 109 mW on the testbench's workload.
In a hierarchy the drops add, so the block claims 3% of the chip's budget for each rail, of which it uses 0.13%, and the chip's grid must deliver the supply to the block's pins within the rest.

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
The n-well and p-implant of the block's fill cells reach 0.24 um into the keep-out along its west edge (V1), and the monitor's layout must keep the kit's well spacing to them.

Test
----

``test_mode`` is static, 0 in functional operation and 1 in scan test, where it passes the raw ``rst_n`` to the core flip-flops and opens the clock gates under ``scan_en``.
The flip-flops form 16 scan chains, each within one clock domain, and none inverts (K2).

============ ========== ============== ============================
Chains       Clock      Length         Ports
============ ========== ============== ============================
0 to 14      ``clk``    690 or 691     ``scan_in[k]``, ``scan_out[k]``
15           ``fe_clk`` 243            ``scan_in[15]``, ``scan_out[15]``
============ ========== ============== ============================

The 10,605 scan flip-flops are balanced within each domain (run K2), and no chain may hold more than 1,500.
To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and both resets inactive, and runs both clocks at 40 ns.
Each ``scan_in[k]`` is taken at the rising edge of its chain's clock, and ``scan_out[k]`` gives the chain's last flip-flop through a buffer, so that a pattern appears at the output after as many edges as the chain is long.
The shift mode's constraints time the shift alone, and capture with ``scan_en`` at 0 has no timing mode of its own.

Number of engines
-----------------

The block is built with one engine (``ENGINES`` = 1), which finishes a CS-3 block with three passes in 7,678 cycles (R3), or about 16,700 blocks a second, enough for about 330 timeslots.
A site of 576 timeslots needs two engines, either as two instances of the block or as a build with ``ENGINES`` = 2, which synthesized to 190,585 cells (R0) against 97,566 for one engine (R1).

Views
-----

``make handoff`` builds every view from a clean checkout and gathers them in ``build/handoff`` with a manifest of their sizes and checksums.

=============================== ================================================== =============== =====
File                            View                                               Make target     Run
=============================== ================================================== =============== =====
``clinker_tic.gds``             layout, SRAMs included                             ``final``       S5
``clinker_tic.lef``             abstract, keep-out open on Metal1 to Metal5        ``views``       S5
``clinker_tic_slow.lib``        Liberty model, functional mode, 1.08 V, 125 C      ``views``       S5
``clinker_tic_fast.lib``        Liberty model, functional mode, 1.32 V, -40 C      ``views``       S5
``clinker_tic_typ.lib``         Liberty model, functional mode, 1.2 V, 25 C        ``views``       S5
``clinker_tic_slow.spef``       parasitics, capacitance times 1.12                 ``views``       S5
``clinker_tic_fast.spef``       parasitics, capacitance times 0.88                 ``views``       S5
``clinker_tic_typ.spef``        parasitics, nominal                                ``views``       S5
``clinker_tic.v``               final netlist                                      ``final``       S5
``clinker_tic_func.sdc``        constraints, functional mode                       ``views``       S5
``clinker_tic_shift.sdc``       constraints, scan shift                            ``views``       S5
=============================== ================================================== =============== =====

The abstract gives the pins with their layers and the obstructions layer by layer.
Each Liberty model is written in a session of its own, with that corner alone loaded, from the functional constraints without their driving cells.
The parasitics are extracted as the sign-off extracts them, so that the typical file is the sign-off's own, and the models are timed with the sign-off's standard-cell Liberty.
