Hand-off views V1
=================

Run V1 wrote the hand-off views of the layout that commit 3213bad builds, with the view scripts and the Liberty match check of commit 6a22c4f, on one thread (``make views liberty-match liberty-match-selftest abstract-selftest handoff``).
The layout is that of S1: its OpenRCX extraction is the same file as the sign-off's typical-corner parasitics of S1, apart from the date line.
``make handoff`` at commit 6a22c4f, from an empty build folder on one thread, took about 9 minutes and gave the same views: the Liberty models byte for byte, the SPEF files but for their date line, the same netlist and abstract, and a GDS of the same geometry.

Parasitics and libraries.
The views first took the place-and-route tool's own extraction, with the sign-off's rules and scaling, and the kit's standard-cell Liberty, as the flow's synthesis and checks do.
Both differ from what the sign-off times with.
On this layout the tool's extraction gave 2.5% more capacitance than the sign-off's OpenRCX extraction (median ratio over the nets above 5 fF, 1.079 at the 90th percentile).
The sign-off reads the platform's standard-cell Liberty, whose pin capacitances differ from the kit's, and OpenROAD timed the block at slow with +0.2352 ns of worst setup slack on the platform's and +0.0135 ns on the kit's, on the same parasitics.
The views now take OpenROAD's extraction with the sign-off's rules, scale its capacitance by 1.12 at slow and 0.88 at fast as the sign-off does, and read the platform's standard-cell Liberty with the SRAMs' own.
The typical SPEF is then the sign-off's own file, and the slow model's minimum period on ``clk`` is 7.579 ns, the period less S1's slack of 0.235 ns.

Derates.
The models' delay arcs are nominal, while their setup and hold arcs carry the block's 5% derates.
Timed without derates, in the first session, the wrapper gave outputs 0.16 ns early at slow (``m_axis_tvalid`` late arrival 3.274 ns against 3.436 ns flat) and inputs unchanged.
The check therefore gives the wrapper the block's own derates, as the chip's constraints will.
A model's clock-tree arcs count only on a propagated clock: on an ideal clock the wrapper moved the ``clk`` edge 2.77 ns early at the block's pin.

Tool traps.
With the SDC's driving cells kept, and with the fast model written from a session with both slow and fast loaded (``-corner fast``), the models matched as closely as the views as written.
Without the corner named, such a session refuses to write a model.
The views still leave the driving cells out and load one corner a session.

Keep-out.
``write_abstract_lef -bloat_occupied_layers`` obstructs every occupied layer over the whole die, the keep-out included:

::

    LAYER Metal1 ;
     RECT  0 0 2437.92 1890 ;
    ...
    LAYER TopMetal2 ;
     RECT  0 0 2437.92 1890 ;

The abstract now opens Metal1 to Metal5 from the keep-out's southwest corner (2117.76, 1567.32) to the die's northeast corner, and gives the block an L-shaped outline on the OVERLAP layer:

::

    LAYER Metal1 ;
     RECT  0.000 0.000 2437.920 1567.320 ;
     RECT  0.000 1567.320 2117.760 1890.000 ;
    ...
    LAYER TopMetal1 ;
     RECT  0 0 2437.92 1890 ;

Before it writes the abstract, the script reads the GDS and stops if any Metal1 to Metal5 or Via1 to Via4 shape lies in the opening.
None did: the opening holds only the TopMetal1 and TopMetal2 grid and ring, their TopVia2 cuts, and the n-well and p-implant of the fill cells along the keep-out's west edge, which reach 0.24 um into it.
OpenROAD reads the abstract as a block of 110 pins with two obstruction rectangles on each of Metal1 to Metal5 and on OVERLAP, and one on each top metal.
``abstract-selftest`` moved the opening's west edge 200 um further west and saw the script refuse it (``the GDS has shapes in the opening: Metal1 17346, Metal2 480, ...``).

Liberty match.
Every port was timed flat, with the corner's SPEF, and through the model in a wrapper, with port delays of 0 at the clock pins and no uncertainty.
The worst difference of each group, as the model's pessimism (the flat slack less the model's slack):

============= ======= ======= ======= ====================================================
Ports         slow    fast    typ     Check
============= ======= ======= ======= ====================================================
s_axis inputs +0.1 ps -0.1 ps -0.1 ps setup and hold on ``fe_clk``
s_axis_tready +0.7 ps +0.4 ps +0.3 ps clock to output on ``fe_clk``
m_axis_tready 0.0 ps  0.0 ps  0.0 ps  setup and hold on ``clk``
m_axis        +2.0 ps +0.8 ps +1.7 ps clock to output on ``clk``
scan_in       +0.1 ps -0.1 ps +0.1 ps setup and hold on ``clk``, chain 15 on ``fe_clk``
scan_out      +2.3 ps +1.3 ps +1.7 ps clock to output on ``clk``, chain 15 on ``fe_clk``
============= ======= ======= ======= ====================================================

======================================== ======================== ======================== ========================
Figure                                   own extraction,          OpenRCX,                 OpenRCX, platform
                                         kit Liberty              kit Liberty              Liberty (as written)
======================================== ======================== ======================== ========================
worst difference at slow, fast, typical  5.6, 1.4, 1.7 ps         4.8, 1.4, 1.7 ps         2.3, 1.3, 1.7 ps
verdict at slow                          FAIL (``scan_out[12]``)  PASS                     PASS
minimum period of ``clk``, ``fe_clk``    7.850, 6.597 ns          7.799, 6.554 ns          7.579, 6.416 ns
at slow
======================================== ======================== ======================== ========================

The largest differences were on scan outputs whose buffers drive long port wires (0.033 pF on ``scan_out[11]``, 0.089 pF on ``scan_out[12]``).
The model's load axis for such an arc starts at the wire's own capacitance, so the lookup at the port's 10 fF extrapolates.
The tolerance is 5 ps, above the 2.3 ps of the views as written and the 4.8 ps of that extrapolation.
``liberty-match-selftest`` raised the late clock-to-output arc of ``m_axis_tvalid`` in the slow model by 50 ps, and the check failed on that arc alone (``FAIL m_axis_tvalid clk late: flat 3.3866, model 3.4405 ns``).

Figures of the models.
The models' clock-tree arcs and minimum periods, at a clock slew of 0:

=============================================== ================== ================== ==================
Figure                                          slow               typical            fast
=============================================== ================== ================== ==================
``clk`` clock-tree arc, earliest and latest     1.702, 2.735 ns    1.094, 1.753 ns    0.757, 1.192 ns
``fe_clk`` clock-tree arc, earliest and latest  0.594, 1.513 ns    0.384, 0.942 ns    0.264, 0.622 ns
minimum period, ``clk`` and ``fe_clk``          7.579, 6.416 ns    4.666, 4.015 ns    3.044, 2.631 ns
=============================================== ================== ================== ==================

The flat side of the check gives the ports' timing at the pins, against the clock edge at the clock pin (worst of each group):

============================================= ================== ================== ==================
Figure                                        slow               typical            fast
============================================= ================== ================== ==================
``s_axis`` inputs, setup and hold             -0.656, 1.034 ns   -0.406, 0.649 ns   -0.275, 0.426 ns
``s_axis_tready``, clock to output            2.118 to 2.364 ns  1.308 to 1.459 ns  0.851 to 0.952 ns
``m_axis_tready``, setup and hold             0.131, 2.026 ns    0.021, 1.301 ns    -0.047, 0.900 ns
``m_axis`` outputs, clock to output           3.038 to 3.467 ns  1.925 to 2.194 ns  1.303 to 1.483 ns
============================================= ================== ================== ==================

The flow's own report of the SRAM clock lead on this layout (``final/sram_lead.txt``, latest rising arrivals at slow) places the SRAM clock pins of ``clk`` at 1.828 to 1.895 ns, against 2.799 and 2.816 ns for the registers, and the landing stores' ``fe_clk`` pins at 0.677 and 0.683 ns, against 1.607 ns.

Not judged or not done.
The reset pins are listed, not judged, because the block bounds them by ``set_max_delay -ignore_clock_latency``, which no Liberty arc carries: flat, the wire to the synchronizers takes 1.087 ns from ``rst_n`` and 0.529 ns from ``fe_rst_n`` at slow, setup included.
``scan_en`` and ``test_mode`` are held by case analysis in the functional mode and have no arcs.
No model was written for the shift mode.
The abstract was not placed in a chip's floorplan, so no monitor has been seen placed or routed in the cut corner.
The slow and fast SPEF files scale the values where the sign-off's scale the unit, and were not compared with them file for file.
