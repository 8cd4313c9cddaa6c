Clinker-TIC technology set-up
=============================

Clinker-TIC is laid out with the IHP SG13G2 standard cells and SRAM macros and the ORFS ``ihp-sg13g2`` platform.
Nothing of the kit is copied or edited.
The build reads the installed kit and writes the set-up that the flow needs into ``build/tech/`` with ``make tech``, which runs ``flow/techsetup.py``.
The set-up is written again whenever the kit's files or the generator change.

Inputs
------

=================================================== ============================================================
Read from the kit or the platform                   Used for
=================================================== ============================================================
standard-cell Liberty, slow corner                  cell functions, areas, flip-flops, scan and clock-gate cells
standard-cell LEF                                   cell classes (core, spacer, antenna, well tap) and sizes
SRAM LEFs of the four macros                        macro sizes for the floorplan
platform ``config.mk``                              the platform's own don't-use list
kit's OpenRCX rules (``IHP_rcx_patterns.rules``)    nominal resistance and capacitance of each routing layer
``flow/layer_rc_fit.tsv`` (committed)               each layer's factors and wire share, fitted to this block's extraction
=================================================== ============================================================

Generated files
---------------

====================== ===================================================== ================================
File                   Contents                                              Read by
====================== ===================================================== ================================
``dont_use.txt``       cells that no step may choose                         place and route (``DONT_USE_CELLS``)
``dont_use_synth.txt`` the same, with the cells that only later steps insert synthesis
``cts_buffers.txt``    clock-tree buffers, root buffer first                 clock tree
``hold_cells.txt``     delay cells, smallest first                           hold repair, SRAM clock lead
``scan_map.txt``       each flip-flop and its scan twin                      scan swap after the floorplan
``tracks.tcl``         routing tracks                                        floorplan (``MAKE_TRACKS``)
``layer_rc.tcl``       per-layer resistance and capacitance                  placement and global-route estimates, placement timing, checks
``margins.mk``         extra setup uncertainty of each stage                 every stage's SDC reading
``macros.txt``         macro names and sizes                                 floorplan
``tech.mk``            all of the above as make variables, with fill, tie,   flow configuration
                       antenna and tap cells
====================== ===================================================== ================================

Cells
-----

Cells that no step may choose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's list is kept, less the scan clock gate, and three classes of cells are added from the Liberty.

===================================== ==============================================================================
Cell                                  Reason
===================================== ==============================================================================
``sg13g2_lgcp_1``                     clock gate without a test enable, which could not open under ``scan_en`` in shift
``sg13g2_ebufn_2``, ``_4``, ``_8``    three-state drivers, for a block without a three-state net
``sg13g2_einvn_2``, ``_4``, ``_8``    three-state inverters, for the same reason
``sg13g2_sighold``                    bus holder with no logic function
``sg13g2_dfrbp_2``                    on the platform's list, which gives no reason, and kept
===================================== ==============================================================================

The platform also bars ``sg13g2_slgcp_1``.
The set-up frees it, because ``tic_clock_gate`` instantiates it and its ``SCE`` input takes ``scan_en``.

Cells that only later steps insert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis is also kept from these, so that each enters the netlist at the step that owns it.

============================================================= ============================================================
Cells                                                         Inserted by
============================================================= ============================================================
``sg13g2_sdfrbp_1``, ``_2``, ``sg13g2_sdfrbpq_1``, ``_2``,    the scan swap after the floorplan, from ``scan_map.txt``
``sg13g2_sdfbbp_1``
``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``                hold repair and the SRAM clock lead
``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``                     filling after detailed routing
``sg13g2_decap_4``, ``_8``                                    nothing: decap cells break rule M1.b, so none is placed
``sg13g2_antennanp``                                          antenna repair after global routing
============================================================= ============================================================

Clock tree, hold and physical cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ========================================================== ==============================================================
List             Cells                                                      Reason
================ ========================================================== ==============================================================
clock tree       ``sg13g2_buf_16`` (root), ``_8``, ``_4``, ``_2``           plain buffers of drive 2 and up, largest first, within the Liberty's fanout limit of 8 on every clock net
hold repair      ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``             the kit's delay cells, smallest first
scan twins       ``sg13g2_dfrbp_1``, ``_2`` and ``sg13g2_dfrbpq_1``, ``_2``  same pins plus ``SCD`` and ``SCE`` and the same drive, so the swap keeps each flip-flop's strength
                 to their ``sg13g2_s`` twins
fill             ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``                  spacer cells without decap
tie              ``sg13g2_tiehi`` (``L_HI``), ``sg13g2_tielo`` (``L_LO``)   the only cells with a constant function
antenna          ``sg13g2_antennanp``                                       the kit's one antenna cell
well taps        none                                                       the kit has no well-tap class
================ ========================================================== ==============================================================

Timing libraries
----------------

Two copies of the standard-cell Liberty are installed: the kit's (revision 0.1.4) and the ORFS platform's (revision 0.1.3).
Their delay and check tables are the same, and their pin capacitances differ.
The place-and-route steps, the placement timing report, the correlation check, the hand-off views and the sign-off read the platform's (``LAYOUT_SLOW_LIBS`` at slow).
Synthesis and the set-up itself read the kit's.
On the S1 layout the kit's copy gave 0.22 ns less setup slack at slow than the platform's (run C1, and again in run V1).

Routing
-------

Signals are routed on Metal2 to Metal5.
Metal1 carries the cells' pins and rails, and TopMetal1 and TopMetal2 carry only the power grid.
The tracks are laid on the cells' own grid, the 0.48 um site in x and a ninth of the 3.78 um row in y, so that every cell pin lies on a track.

============ ========== ============== ============== =================================
Layer        Direction  x pitch (um)   y pitch (um)   Use
============ ========== ============== ============== =================================
Metal1       x          0.48           0.42           cell pins, rails
Metal2       y          0.48           0.42           signals
Metal3       x          0.48           0.42           signals, west and east pins
Metal4       y          0.48           0.42           signals, SRAM supply pins
Metal5       x          0.48           0.42           signals, straps over the SRAMs
TopMetal1    y          3.28           3.28           power straps and ring
TopMetal2    x          4.0            4.0            power straps and ring
============ ========== ============== ============== =================================

Per-layer resistance and capacitance
------------------------------------

Placement, global routing and the placement timing estimate wires with one resistance and capacitance per layer.
The set-up takes each layer's nominal values from the kit's OpenRCX rules and multiplies them by factors fitted to the extraction of this block (``flow/layer_rc_fit.tsv``, committed beside the generator).
The nominal resistance is that of a minimum-width wire.
The nominal capacitance is that of a minimum-width wire between the layers below and above it, at the spacing that the tracks leave, with a neighbour on each side half of the time.
The signal and clock wire values are the layers' values weighted by their shares of the routed wire, and vias take the technology LEF's resistance per cut.

The fit is made against the extraction that the sign-off times with: OpenROAD's extractor with the kit's rules, its capacitance times 1.12 at slow.
``make correlation`` fits each layer's resistance and capacitance to the routed nets' lengths and vias by least squares.
A layer is judged when it carries at least 1% of the wire, and passes when its fit lies within 10% of the table.
The sign-off's extraction read 1.24 to 1.33 times the capacitance of the first, unfitted table on Metal2 to Metal5 (run C1).
The factors were fitted on C1's extraction and fitted again on R6's, once the scan reorder and the repairs had moved wire onto Metal2.
The figures below are those of the closure run S2.

========= =========== ==================== ==================== ====== ==================== ====================
Layer     Wire share  C, table (fF/um)     C, fit (fF/um)       Ratio  R, table (ohm/um)    R, fit (ohm/um)
========= =========== ==================== ==================== ====== ==================== ====================
Metal2    19.9%       0.1790               0.1801               1.006  0.443                0.443
Metal3    31.9%       0.1720               0.1802               1.048  0.442                0.443
Metal4    23.1%       0.1564               0.1557               0.996  0.434                0.434
Metal5    25.1%       0.1569               0.1521               0.970  0.440                0.440
========= =========== ==================== ==================== ====== ==================== ====================

The table is judged together with the placement slack of the worst 1,000 endpoints, each of which must lie within 5% of its clock's period (0.391 ns on ``clk``, 0.481 ns on ``fe_clk``) of the slack after routing and extraction.
Both slacks are taken without the stage margins.

======================================== ============ ============ ============ ============ =======
Figure                                   C1           C2           C3           C4           S2
======================================== ============ ============ ============ ============ =======
endpoints within the window              478          851          978          967          991
offset, median (ns)                      +0.427       -0.241       -0.045       +0.056       +0.150
largest offset, in windows               2.79         1.89         1.78         1.84         1.30
======================================== ============ ============ ============ ============ =======

Run C1 had the first table, C2 the fitted one, C3 kept the repair on global routes to failing paths, and C4 set the margins below.
S2 adds the table refitted on R6, the repair after the tree kept to failing paths, and the SRAM clock branches of R7.
The window still misses by nine endpoints in S2, all regenerator registers fed by long nets from the middle-row sample store, whose routes detour or run beside parallel wires, which no estimate before routing sees.

Stage margins
-------------

Each stage before routing times the design with an extra setup uncertainty on top of the sign-off's (0.235 ns on ``clk``, 0.29 ns on ``fe_clk``).
A stage's margin must cover the slack that its worst 1,000 endpoints lose by the time the layout is routed and extracted, so that a stage that meets its target leaves a routed layout that meets the sign-off.
The margins step down to zero at routing, where the sign-off's uncertainty alone applies.
The loss is measured by the correlation check with the margins taken out of both slacks.

=========== ============ ============ ========================================= =======
Stage       clk margin   fe_clk       Loss on clk of the worst 1,000 endpoints  Run
                         margin       (median, 90th percentile, largest)
=========== ============ ============ ========================================= =======
synthesis   0.45 ns      0.45 ns      -1.409, -1.055, -0.707 ns                 S2
placement   0.42 ns      0.30 ns      +0.150, +0.308, +0.508 ns                 S2
clock tree  0.32 ns      0.12 ns      +0.010, +0.113, +0.290 ns                 S2
routing     0            0            none, sign-off uncertainty only
=========== ============ ============ ========================================= =======

The ``clk`` margins of placement and the clock tree are the largest losses of run C3.
In S2 the clock tree's margin covers its largest loss, and the placement's covers the 90th percentile of its loss but not the largest, which falls on the same regenerator registers as the window's misses.
A placement margin raised to one run's largest loss (C6, 0.46 ns) did not cover the next run's, so the placement margin stays as derived and the miss is listed.
The ``fe_clk`` margins were not derived from a measurement, because no ``fe_clk`` endpoint is among any stage's worst 1,000.

Another block
-------------

Another block on this kit regenerates the set-up with ``make tech``, which needs nothing but the installed kit, the platform and the committed factors.
The cell lists, scan twins and tracks carry over unchanged.
Four things belong to the block and must be set or measured again:

- the macro list of the generator, for the block's own SRAMs.
- the scan clock gate, which is freed only because this block's RTL instantiates it.
- the per-layer fit, which depends on the block's wiring. The block is taken to a routed layout with factors of 1, ``make layer-rc-fit`` writes the fitted factors and wire shares, and they are committed in place of this block's.
- the stage margins, set from the losses that the same correlation run measures and judged again on a second routed layout.
