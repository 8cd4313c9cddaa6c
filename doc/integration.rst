Clinker-TIC integration notes
=============================

Clinker-TIC is delivered as one hard block, ``clinker_tic``, with its GDS, abstract LEF, Liberty timing views per corner, final netlist, SPEF per corner and the SDC of each mode.
This document lists what the chip must provide around it.
The ports and their behaviour are specified in the interface document.

Clocks
------

============ ========== ========= ==============================================================
Clock        Period     Mode      Notes
============ ========== ========= ==============================================================
``clk``      7.8125 ns  func      core, 128 MHz
``fe_clk``   9.615 ns   func      front end, 8 times the 13 MHz reference, asynchronous to ``clk``
both         40 ns      shift     scan shift at 25 MHz, ``scan_en`` = 1, ``test_mode`` = 1
============ ========== ========= ==============================================================

The block contains no clock crossing other than its own synchronizers, so the chip may treat the two clocks as asynchronous.
Both clocks must run while either reset is asserted.

Resets
------

``rst_n`` and ``fe_rst_n`` are asynchronous, active low, and must each be held low for at least 160 ns with both clocks running.
At power-up both must be asserted, because the front-end flip-flops are cleared only through the synchronized reset levels.
The stream source on ``s_axis`` must be reset with ``fe_rst_n``: it must abandon the packet it was sending and start again with a header.

Port timing
-----------

============ ================================= =====================================================
Ports        Budget outside the block          Reference
============ ================================= =====================================================
``s_axis_*`` 45% of the ``fe_clk`` period       input and output delay, from the mean clock arrival at the block's registers
``m_axis_*`` 40% of the ``clk`` period          input and output delay, from the mean clock arrival at the block's registers
``scan_*``   40% of 40 ns                      shift mode
============ ================================= =====================================================

The block's port registers are driven from the block's own clock tree.
The chip must deliver ``clk`` and ``fe_clk`` to the block's clock pins with the latency that its timing views assume.
``m_axis_tready`` has no input register; it reaches the output register's load enable through a short path.

Test
----

``test_mode`` is static: 0 in functional operation, 1 in scan test, where it passes the raw core reset to the flip-flops and opens the clock gates under ``scan_en``.
The 16 scan chains each stay in one clock domain (chain 15 on ``fe_clk``, the others on ``clk``) and hold at most 1,500 flip-flops.

Number of engines
-----------------

The block is built with one engine (``ENGINES`` = 1), which finishes a CS-3 block with three passes in 7,678 cycles, or about 16,700 blocks a second, enough for about 330 timeslots.
A site of 576 timeslots needs two engines, either as two instances of the block or as a build with ``ENGINES`` = 2, which gave about 178,000 cells at its first synthesis against 97,566 for one engine.
