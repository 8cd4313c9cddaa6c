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
The figures below are those of the release run S5 (the layout of C24).

========= =========== ==================== ==================== ====== ==================== ====================
Layer     Wire share  C, table (fF/um)     C, fit (fF/um)       Ratio  R, table (ohm/um)    R, fit (ohm/um)
========= =========== ==================== ==================== ====== ==================== ====================
Metal2    19.1%       0.1790               0.1680               0.939  0.443                0.443
Metal3    34.9%       0.1720               0.1846               1.073  0.442                0.442
Metal4    20.9%       0.1564               0.1594               1.019  0.434                0.434
Metal5    25.2%       0.1569               0.1620               1.033  0.440                0.440
========= =========== ==================== ==================== ====== ==================== ====================

The fit moves by several percent from one layout to the next (Metal2 0.85 to 1.02 and Metal3 1.01 to 1.16 over runs C11 to C29), because Metal2 and Metal3 share most nets and trade capacitance in the fit.
It passed on both layouts of the released flow (C24, C25), and missed on C21 and on the three layouts C26 to C28, which were not kept.

The table is judged together with the placement slack of the worst 1,000 endpoints, each of which must lie within 5% of its clock's period (0.391 ns on ``clk``, 0.481 ns on ``fe_clk``) of the slack after routing and extraction.
Both slacks are taken without the stage margins.

======================================== ======= ======= ======= ======= ======= ======= ======= =======
Figure                                   C1      C2      C3      C4      S2      S4      C11     S5
======================================== ======= ======= ======= ======= ======= ======= ======= =======
endpoints within the window              478     851     978     967     991     985     997     1,000
offset, median (ns)                      +0.427  -0.241  -0.045  +0.056  +0.150  +0.130  +0.081  +0.043
largest offset, in windows               2.79    1.89    1.78    1.84    1.30    1.40    1.10    0.88
======================================== ======= ======= ======= ======= ======= ======= ======= =======

Run C1 had the first table, C2 the fitted one, C3 kept the repair on global routes to failing paths, and C4 set the margins of that time.
S2 adds the table refitted on R6, the repair after the tree kept to failing paths, and the SRAM clock branches of R7.
Up to S4 the window missed on regenerator, combiner and read-data registers.
The release layout S5 (the layout of run C24) keeps all of the worst 1,000 within the window, after five changes that each took away a cause read on the paths: the design repair on global routes keeps the timing repair's sizes (C11), the placement sees the clock tree's derates (below), the repairs after placement move no cells (C16), the scan chains are reordered by leaf with the nearest leaf first (C20), and every net's transition is held to 0.75 ns in the flow (C24).
The second seed of the same commit (C25) keeps all 1,000 too, at most 0.95 windows off.

Placement's view of the clock tree
----------------------------------

Placement times the design with ideal clocks.
The built trees then cost every path between registers the 5% derates on the clock branches that its launch and capture registers do not share, 0.05 times the unshared delay on each side, after the common-path credit.
That loss is not the same for every path.
It grows with the registers' distance, because registers further apart part nearer the root, and it is largest on the SRAMs' read data, whose clock branch shares only the port with the registers' tree.
Before the timing repair after placement, the flow therefore gives each register of ``clk`` an early capture edge equal to the loss on its worst path, as ideal clock latency (``place/clock_estimate.sdc``).
The placement timing report and the correlation check read the same file, so the correlation's placement slacks are the placement's own.

``make clock-tree`` measures the unshared delay on a routed layout, for the worst 1,000 endpoints' paths.
The figures of run C17, whose tree the flow's estimate was fitted on, are medians per side at the slow corner:

============================= ======= =============== =============== ==============
Registers                     Paths   Unshared,       Unshared,       Loss to the
                                      launch (ns)     capture (ns)    derates (ns)
============================= ======= =============== =============== ==============
under 50 um apart             4       0.607           0.614           0.061
50 to 100 um                  11      0.511           0.511           0.051
100 to 200 um                 73      0.731           0.711           0.072
200 to 400 um                 292     0.918           0.886           0.090
400 to 800 um                 281     0.930           0.940           0.094
800 to 1,600 um               59      1.130           1.156           0.114
from an SRAM clock pin        280     1.551           2.462           0.200
============================= ======= =============== =============== ==============

Within one clock gate's tree the unshared delay per side is taken as u = 0.515 + 0.112 log2(d / 40 um) ns for registers d apart, at least 0.515 ns and at most 1.199 ns, fitted by least squares to C17's paths.
Between registers of different clock gates it is the largest figure, 1.199 ns, since no such path was among the worst.
From an SRAM clock pin it is the register tree's insertion, 2.454 ns, on the capture side and that less the 0.95 ns lead on the launch side.
The figures stand in ``CLOCK_UNSHARED`` in the flow's settings, and ``make clock-tree`` fits them again on any routed layout and judges the flow's figures against its losses.
On the release layout S5 the registers' estimates run from 0.052 to 0.198 ns (median 0.089 ns over 10,361 registers), and the estimate lies within -0.034 to +0.047 ns of the measured loss for 95% of the worst paths within one gate's tree, and 4 to 8 ps under it for the read-data paths, whose tree is 0.1 ns longer than C17's.
The estimate comes from the tree's geometry and its measured delays, not from the endpoints that missed the window.
A term that were the same for every endpoint would be a margin, and the placement has none beyond its stage margin.
The ``fe_clk`` tree has three levels and 246 registers (S6), and gets no estimate.

Stage margins
-------------

Each stage before routing times the design with an extra setup uncertainty on top of the sign-off's (0.235 ns on ``clk``, 0.29 ns on ``fe_clk``).
A stage's margin must cover the slack that its worst 1,000 endpoints of the clock lose by the time the layout is routed and extracted, so that a stage that meets its target leaves a routed layout that meets the sign-off.
``fe_clk`` has 562 endpoints, and all of them count.
The loss is measured by the correlation check with the margins taken out of both slacks.
The margins step down to zero at routing, where the sign-off's uncertainty alone applies.

Each margin is derived from two routed layouts of one commit, drawn with the placer's seeds 1 and 2 (``make PNR_SEED=2``) and each built with the flow's margins in place: it is the larger of the two layouts' largest losses plus the spread between them, rounded up to 10 ps (``make stage-margins``).
No stage keeps less than the stage after it.
Synthesis reads its paths slower than the route, so it needs no margin of its own and takes the placement's.
The margins were derived from runs C20 and C21 and judged on runs C24 and C25, the two layouts of the flow as released; the release run S5 rebuilds C24's layout:

=========== ======= ======== ============================================ ===========================
Stage       Clock   Margin   Derivation: largest loss in C20 and C21      Largest loss in C24 and C25
=========== ======= ======== ============================================ ===========================
synthesis   clk     0.43 ns  -0.452 and -0.781 ns, the placement's margin -0.639 and -0.868 ns
placement   clk     0.43 ns  0.403 and 0.382 ns, spread 0.021 ns          0.344 and 0.371 ns
clock tree  clk     0.39 ns  0.335 and 0.360 ns, spread 0.025 ns          0.275 and 0.252 ns
synthesis   fe_clk  1.03 ns  none measured, the placement's margin        --
placement   fe_clk  1.03 ns  0.606 and 0.814 ns, spread 0.208 ns          0.745 and 0.751 ns
clock tree  fe_clk  0.98 ns  0.493 and 0.733 ns, spread 0.240 ns          0.370 and 0.305 ns
routing     both    0        sign-off uncertainty only                    --
=========== ======= ======== ============================================ ===========================

The largest ``fe_clk`` losses lie on paths into the landing stores' data inputs, which keep over 3.8 ns of slack, so the wide ``fe_clk`` margins cost the repairs nothing.
The margins are not a fixed point of the flow.
Built with them but without the transition limit of 0.75 ns (runs C22 and C23), the first seed lost 0.475 ns at placement and 0.449 ns at the clock tree.
Derived again from C24 and C25 (0.40 and 0.30 ns on ``clk``), smaller margins left less slack to the placement's repair, and their layouts (runs C28 and C29) lost up to 0.478 ns at placement and missed the window, so the margins of C20 and C21 stand.

Another block
-------------

Levels of the two-engine derivative
-----------------------------------

The engine and the top of ``clinker_tic_dual`` are built with the same set-up, but no one table of factors fits all three levels within 10%.
The engine's denser routing reads more capacitance per micron on Metal2 to Metal4, and the top runs long, parallel Metal5 wires over its engines and little Metal4 (runs C-E2 and C-T1, ``runs/closure_d1.rst``).
Each level therefore has its own factors on the kit's table, ``flow/tic_engine/layer_rc_fit.tsv`` and ``flow/clinker_tic_dual/layer_rc_fit.tsv``, written by ``make layer-rc-fit`` at that level, and ``flow.mk`` passes the level's file to ``techsetup.py`` where one exists.
The flat block keeps ``flow/layer_rc_fit.tsv``, and its set-up and layout are unchanged.

========= ============ ============ ============ ============ ============ ============
Layer     Flat C       Engine C     Top C        Flat share   Engine share Top share
========= ============ ============ ============ ============ ============ ============
Metal2    1.274        1.364        1.068        19.9%        19.2%        8.2%
Metal3    1.110        1.309        1.439        31.9%        33.2%        29.2%
Metal4    1.110        1.358        0.857        23.0%        24.8%        18.1%
Metal5    1.045        1.090        1.543        25.2%        22.8%        44.5%
========= ============ ============ ============ ============ ============ ============

The factors multiply the kit's nominal capacitance; the resistance factors lie within 1.5% of 1 at every level.
Each level also has its own clock estimate (``CLOCK_UNSHARED`` in its configuration), fitted by ``make clock-tree`` on its own routed tree, and gives inputs that count from the mean clock arrival the loss of the reference register's clock (``PLACE_PORT_ESTIMATE``).

With these, the table fits within 10% on every judged layer of the engine's layouts E12 and E13 and of the top's T5, and is 35% low on the top's Metal4 in T6, which carries 16% of that layout's wire in 198 nets:

======================================== ======== ======== ======== ========
Figure (worst 1,000 endpoints)           C-E12    C-E13    C-T5     C-T6
======================================== ======== ======== ======== ========
endpoints within the window              977      983      952      986
largest offset, in windows               2.63     2.21     2.47     1.90
largest loss at placement, ``clk``       0.877    0.865    0.967    0.743
largest loss after the tree, ``clk``     0.709    0.648    0.594    0.499
======================================== ======== ======== ======== ========

The stage margins are one table for the flat block and one for each level of the derivative.
One table over all three would over-margin the flat block, whose own layouts lose at most 0.403 ns at placement and 0.360 ns after the tree on ``clk`` (runs C20 to C25), by up to 2.6 ns at synthesis, and would rebuild its released layout.
A level's table is ``flow/LEVEL/stage_margins.tsv``, written by ``make stage-margins MARGIN_OUT=...`` from two layouts' correlation reports; ``flow.mk`` passes it to ``techsetup.py``, which writes it into the level's ``margins.mk`` in place of the kit's table.
The levels' tables were derived as the flat block's were, each from two layouts built with the table before it, and judged on two layouts built with them (``runs/closure_d3.rst``).
The first tables of release 2.2 (engine 0.61, 0.61 and 0.48 ns from E21 and E21s2; top 2.91/0.48, 1.43/0.48 and 1.00/0.42 ns from T14 and T14s2) were not covered on E24s2 and T17, and the tables below were derived from those layouts and their first seeds:

=========== ======= ======== ======== ================================================= ======================================
Stage       Clock   Engine   Top      Derivation: largest loss, spread                  Largest loss of the judges
=========== ======= ======== ======== ================================================= ======================================
synthesis   clk     0.82 ns  1.99 ns  engine: none, the placement's; top: 1.818 (T17)   engine 0.264 ns (E30); top 2.175 ns
                                      and 1.646 ns (T17s2)                               (T20), not covered
placement   clk     0.82 ns  1.63 ns  engine: the tree's; top: 1.125 (T17) and 0.623    engine 1.140 ns (E30), not covered;
                                      ns (T17s2)                                         top 0.895 ns (T20s2)
clock tree  clk     0.82 ns  1.55 ns  engine: 0.523 (E24s2) and 0.229 ns (E24); top:    engine 1.079 ns (E30), not covered;
                                      1.111 (T17) and 0.680 ns (T17s2)                   top 0.816 ns (T20s2)
synthesis   fe_clk  --       0.71 ns  the placement's                                   top -0.554 ns (T20)
placement   fe_clk  --       0.71 ns  the tree's                                        top 0.467 ns (T20)
clock tree  fe_clk  --       0.71 ns  0.390 (T17) and 0.078 ns (T17s2), spread 0.312    top 0.134 ns (T20s2)
                                      ns
=========== ======= ======== ======== ================================================= ======================================

The tables are those of release 2.2.
Their judges are the layouts of release 2.3 and their second seeds, E30 and E30s2 for the engine and T20 and T20s2 for the top, measured by the correlation runs C-E30, C-E30s2, C-T20 and C-T20s2 (run record "SRAM clock leads, DOUT registers and the clock gates' pre-tree latency: runs E27 to E30 and T19 to T20", section "Correlation and stage margins").
Release 2.2's engine table is not covered on E30 or E30s2.
E30 loses 1.140 ns at placement and 1.079 ns after the tree, and E30s2 0.832 ns at placement, against 0.82 ns at every stage.
The top's table is not covered at the synthesis stage of T20 or T20s2 (2.175 and 2.122 ns against 1.99 ns), a loss that moves by up to 0.5 ns from one layout to the next (1.646 to 2.319 ns on T14 to T18s2).
Every other stage is covered at both levels, and so is every stage of ``fe_clk``.
These paths set the figures now:

- engine, placement and tree on E30: a multiplier of the least-squares unit (``u_ls.mul[6].high[22]`` and its neighbours), whose net runs from north of ``u_sample1`` to south of it at the store's east end and is routed round the store's west end, while placement and the tree time it straight;
- engine, placement and tree on the other layouts: the fan-out of ``load_valid``, ``slot_free`` and ``ob_ack`` from their pin buffers to the load-data and queue registers (``even_data0``, ``word_data1``, ``queue_data0``, ``u_ctrl.dec_busy``), 0.523 ns after the tree on E24s2 and 0.832 ns at placement on E30s2 (``load_valid`` to ``even_data0[26]``);
- engine, synthesis: none on E24 and E24s2, where synthesis read every path slower than the route, and on E30 the same multiplier net (0.264 ns, within the margin);
- top, synthesis: the dispatcher's own paths across the band, which synthesis times without wire (``tag2_valid`` to the queue data registers, ``queue_read`` to the write data and the load data), and on T20s2 ``u_engine1/load_ready`` to the load data;
- top, placement and tree on ``clk``: the dispatcher's table entries, held midway between the engines' pins while placed, from their write strobes (``table_write[7]`` to ``table_entries[475]``, T17), and each engine's ``load_ready`` to the dispatcher's load registers (``u_dispatch.load_pending``, ``load_data0`` and ``load_data1``, T20 and T20s2);
- top, ``fe_clk``: the landing pointers to the landing stores, and the stream's data from ``s_axis_tdata`` into the receiver.

Against release 2.1 the engine's margins fell from 1.36, 1.36 and 1.13 ns, since ``start`` no longer takes delay cells after the tree and placement times it with the tree's insertion, and the top's from 3.07, 1.75 and 1.75 ns on ``clk`` while ``fe_clk``'s fell from 1.08 to 0.71 ns.
The windows still miss at both levels (913 and 923 of the worst 1,000 endpoints in E30 and E30s2, 885 and 872 in T20 and T20s2), and the top's table is over 10% off on Metal2 in T20 and T20s2 (a fit of 0.735 of the table's capacitance on T20); the correlation stays listed in ``signoff/pending``.

Another block on this kit regenerates the set-up with ``make tech``, which needs nothing but the installed kit, the platform and the committed factors.
The cell lists, scan twins and tracks carry over unchanged.
Five things belong to the block and must be set or measured again:

- the macro list of the generator, for the block's own SRAMs.
- the scan clock gate, which is freed only because this block's RTL instantiates it.
- the per-layer fit, which depends on the block's wiring. The block is taken to a routed layout with factors of 1, ``make layer-rc-fit`` writes the fitted factors and wire shares, and they are committed in place of this block's.
- the stage margins, derived with ``make stage-margins`` from the correlation reports of two layouts drawn with the placer's seeds 1 and 2, and judged on two layouts built with them; a block or level whose losses differ from this block's by much takes its own table (``MARGIN_OUT``).
- the clock estimate (``CLOCK_UNSHARED``), fitted by ``make clock-tree`` on the block's own routed tree.
