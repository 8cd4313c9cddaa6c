Hand-off views V6 and Liberty match LM-D3 of the two-engine derivative
======================================================================

Run V6 gathered the hand-off of ``clinker_tic_dual`` from the engine's layout E18 and the top's layout T12, both built by commit b385a72 in the build folder (final DEF checksums 10b9bc67 and 4bfa156b), and read every view back.
Run LM-D3 timed the top's Liberty models against both levels linked flat.
Both ran as ``make handoff-dual`` at commit b385a72, whose level flows found both layouts built, on three CPUs; the working tree held records and documents not yet committed, so the manifest's first line reads ``# clinker_tic_dual hand-off, commit b385a72 with local changes``.
The folder holds the 15 files that the manifest lists.

::

  merged: 2 placements of tic_engine in clinker_tic_dual at (1726.56, 22.68), (20.16, 22.68)
  merged: own shapes 917511 in .../handoff_dual/clinker_tic_dual.gds, 917511 in .../tic_engine/final/tic_engine.gds
  keepout: the abstract's obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 and OVERLAP leave 3093.600 2311.980 to 3413.760 2634.660 open
  keepout: 0 shapes of Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 in the opening of .../handoff_dual/clinker_tic_dual.gds
  PASS readback abstract: clinker_tic_dual 3413.76 x 2634.66 um, 112 signal pins, supplies VDD, VSS
  PASS readback netlist: clinker_tic_dual linked, 112 ports, 226284 cells, tic_engine at u_engine0, u_engine1
  PASS readback parasitics slow: clinker_tic_dual_slow.spef and tic_engine_slow.spef at 2 instances, 0 loaded drivers without parasitics
  ENGINE INPUTS PASS: 4 files as the top's build recorded
  PASS liberty_match slow: 176 checks, worst difference 0.0030 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match fast: 176 checks, worst difference 0.0018 ns, 0 over 0.0050 ns or one-sided
  PASS liberty_match typ: 176 checks, worst difference 0.0025 ns, 0 over 0.0050 ns or one-sided

Every view read back without a fault: the abstract and the three models by the router, the netlists, each corner's SPEF of both levels and both modes' constraints by its timer, and the GDS by KLayout.

Liberty match
-------------

Worst difference of each group, as the model's pessimism (the flat slack less the model's slack):

============== ======== ======== ======== =========================================================
Ports          slow     fast     typ      Check
============== ======== ======== ======== =========================================================
s_axis inputs  +0.1 ps  -0.1 ps  -0.1 ps  setup and hold on ``fe_clk``
s_axis_tready  +0.1 ps  +0.6 ps  +0.5 ps  clock to output on ``fe_clk``
m_axis_tready  0.0 ps   0.0 ps   0.0 ps   setup and hold on ``clk``
m_axis         +3.0 ps  +1.8 ps  +2.2 ps  clock to output on ``clk``
scan_in        -0.9 ps  -0.8 ps  -0.7 ps  hold, chains 0 to 16 on ``clk``, 17 on ``fe_clk``
scan_out       +1.0 ps  +1.5 ps  +2.5 ps  clock to output, early
============== ======== ======== ======== =========================================================

The 52 scan-port misses of LM-D1 (up to 39.8 ps) are gone: the engine's pins now have a buffer at each side, and the model no longer lumps a long net at them (``closure_d2.rst``).
The scan ports' setup and late clock to output are untimed on both sides, since the functional constraints except them; the check replays that exception on the model's side and lists the 36 checks as untimed on both.
``rst_n`` and ``fe_rst_n`` stay unjudged, as in V4 and V5: the block bounds them by ``set_max_delay -ignore_clock_latency``, which no Liberty arc carries.

Not checked here
----------------

The models are functional-mode models; no model was written or matched for the shift mode.
The top's port arrival figures of the integration notes were measured by ``make handoff-dual-arrival`` on the same build.
