Correlation runs C1 to C4
=========================

Runs C1 to C4 measured how well the flow's estimates foretell the extracted route on Clinker-TIC, and changed the flow where they did not.
Each run built the layout with ``make final FLOW_CPUS=6-10 FLOW_THREADS=5``, ran ``make correlation CHECK_STAGE=final`` on it and then the sign-off's timing check alone (``signoff run signoff/clinker_tic.toml --only slack``).

===== ======== ===========================================================================
Run   Commit   Layout
===== ======== ===========================================================================
C1    3213bad  as S1: the first RC table, margins of 0.25 ns (placement) and 0.10 ns (clock tree)
C2    6892ce0  the RC table fitted to extraction as sign-off takes it
C3    03152e3  timing repair on global routes kept to failing paths
C4    575fd2b  clk margins set from the losses of C3, synthesis reporting 1,000 endpoints
===== ======== ===========================================================================

Measuring as sign-off does
--------------------------

Sign-off's setup check extracts the layout with OpenROAD's extractor and the kit's rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the same content as the platform's copy), writes the slow corner's SPEF with a capacitance unit of 1.12 pF, and times it with the platform's cell Liberty (revision 0.1.3) in on-chip-variation mode.
The earlier correlation check extracted with the router's own extractor, which reads 2.5% more capacitance on the same layout (868.1 against 846.7 pF on C1), left the capacitance unscaled, and timed with the kit's Liberty (revision 0.1.4).
On C1 that timing put the worst endpoint at +0.013 ns, where sign-off reads +0.235 ns.
The check, the flow's placement report and the technology set-up now take the rules, the scale and the Liberty that sign-off takes (``RCX_RULES``, ``CAP_SCALE_slow`` and ``LAYOUT_SLOW_LIBS`` in ``flow/flow.mk``), and the views, which already scaled by 1.12 and 0.88, read the rules from the same variable.
The check's worst route slack then equalled sign-off's within 2 ps in every run (+0.234 against +0.235 ns on C1, +0.754 against +0.755 ns on C2, +0.542 against +0.543 ns on C3, +0.568 against +0.569 ns on C4).
On C1 the earlier check reported 267 of 1,000 endpoints in the window, and the new one 478.

Per-layer R and C
-----------------

Sign-off's extraction read 1.24 to 1.33 times the capacitance of C1's table on Metal2 to Metal5, and a factor of 1.12 of that is the slow corner's scale.
The fit takes each layer's capacitance and resistance by least squares over the routed nets' lengths and vias, and writes the set-up's factors on the rules' nominal values with each layer's share of the routed wire (``flow/layer_rc_fit.tsv``).
The committed factors come from C1's extraction: they were written by ``checks/correlation.py`` with a factor file that stood for C1's table, run outside make because ``make layer-rc-fit`` would first have rebuilt the layout with the changed set-up.
``flow/techsetup.py`` builds the table at build time from the installed rules and these factors, with its own fast-corner values for hold repair, and weights the placement's signal and clock wire values by the layers' shares.
Every judged layer stayed within 10% in C2 to C4.

Causes by path class
--------------------

In C1 the worst 1,000 endpoints at placement were 398 SRAM DOUT registers and 602 logic endpoints (multipliers, ACS loops, LLR units).
The DOUT registers lost 0.265 ns, all of it between ideal and built clocks: the SRAM clock pins and the registers hang from branches that share almost nothing, so the 5% derates on about 1.9 and 2.8 ns of clock latency cost about 0.23 ns, and the lead as built (0.921 to 0.973 ns after routing) differs little from the 0.95 ns that placement assumes.
The logic classes lost 0.23 ns to the built clocks and another 0.31 to 0.39 ns to the extracted wires, which the short table did not foresee.

With the fitted table (C2) placement became pessimistic by 0.24 ns at the median.
The repair after the tree, now on heavier wires, won back the clock tree's cost (+0.008 ns from placement to clock tree at the median in C2 and C3), so no estimate of the tree is added to placement timing.
Of the 0.26 ns by which the route beat the clock-tree stage, 0.16 ns came from the repair on global routes: the global-route estimate read 45 endpoints up to 0.341 ns short, and the repair then resized 3,572 cells at once, most of them on paths that met.
The other 0.07 to 0.10 ns is the estimate itself, which reads the same final netlist slower than extraction (the clock tree about 0.15 ns longer at both ends, and some data nets heavier).
C3 keeps the repair on global routes to failing paths (156 cells resized), and 978 of the 1,000 endpoints fell within the window.

No hold delay cell lies on any of the worst 1,000 routed paths of C1 or C2.
The ``fe_clk`` losses of up to 0.84 ns lie on scan-chain inputs (SCD pins) with 4.3 ns of slack or more, and whether hold cells account for them was not checked.

C4 raised the clk margins to the largest losses of C3 (placement 0.42 ns, clock tree 0.32 ns).
Its window holds 967 of 1,000 endpoints.
28 of the 33 outside are the regenerator's ``res_e1`` registers, fed from the middle-row sample store's read data (``u_sample1.rdata[4]``).
Extraction reads that net 0.129 pF against an estimated 0.096 pF, since it is routed 526 um for a bounding box of 336 um in the crowded band under the store's pins.
The next net (``_025726_``) runs 462 um along the middle row beside parallel wires, so that 80% of its capacitance is coupling: 0.28 fF/um at slow against the table's 0.17 fF/um, and 0.137 against 0.085 pF in all.
The estimate before routing sees neither the detour nor the neighbours, so placement is 0.72 ns optimistic there.
The other five are three symbol registers fed from the LLR store's read data, where the estimate is pessimistic instead, and two residual registers of the channel estimate.

Report of C4
------------

::

  Metal2    19.1%    0.1591    0.1605    1.009    0.441    0.442    1.002  22702      0.919          0.923
  Metal3    33.2%    0.1742    0.1883    1.081    0.442    0.443    1.002  21106      1.142          1.145
  Metal4    22.6%    0.1676    0.1639    0.978    0.436    0.435    0.998   2194      0.965          0.967
  Metal5    25.2%    0.1658    0.1591    0.959    0.440    0.441    1.001   1720      0.923          0.926
  PASS layer_rc    every judged layer's fit within 10% of the table
  FAIL window      967 of 1000 within +-5% of the period, 33 outside, 0 missing; mean offset +0.076 ns, largest 1.84 windows
    stage  clock    ends  margin  median     p90     p95     max
    synth  clk      1000   0.450  -1.417  -1.061  -0.995  -0.798
    place  clk      1000   0.420  +0.056  +0.258  +0.277  +0.718  not covered
    cts    clk      1000   0.320  -0.011  +0.096  +0.168  +0.531  not covered
  FAIL margins     every stage's margin covers the largest loss of its worst endpoints

(columns of the layer lines: wire share, C of the table and of the fit in fF/um, their ratio, R of the table and of the fit in ohm/um, their ratio, nets on one layer, their median extracted over estimated C and wire delay)

Before and after
----------------

Capacitance ratio is the fit over the table on Metal2 to Metal5.
Offsets and losses are placement slack minus routed slack on the worst 1,000 endpoints at placement, in ns, and the loss of the clock-tree stage likewise.
Setup and hold are sign-off's worst slacks at the slow corner (``--only slack``).

======================= ================ ================ ================ ================
Figure                  C1               C2               C3               C4
======================= ================ ================ ================ ================
capacitance ratio       1.237 to 1.333   0.976 to 1.031   0.952 to 1.011   0.959 to 1.081
in window (of 1,000)    478              851              978              967
offset median, mean     +0.427, +0.458   -0.241, -0.248   -0.045, -0.060   +0.056, +0.076
largest, in windows     2.79             1.89             1.78             1.84
placement loss          +0.427, +0.743,  -0.241, -0.077,  -0.045, +0.098,  +0.056, +0.258,
median, p90, max        +1.090           +0.221           +0.414           +0.718
clock-tree loss         +0.249, +0.478,  -0.259, -0.061,  -0.084, +0.051,  -0.011, +0.096,
median, p90, max        +0.877           +0.120           +0.318           +0.531
margins clk             0.25, 0.10       0.25, 0.10       0.25, 0.10       0.42, 0.32
setup, hold             +0.235, +0.070   +0.755, +0.067   +0.543, +0.066   +0.569, +0.074
======================= ================ ================ ================ ================

=================== ==================== ==================== ==================== ====================
Class               C1                   C2                   C3                   C4
=================== ==================== ==================== ==================== ====================
SRAM DOUT registers 398, 0 out, +0.265   --                   --                   64, 0 out, +0.259
ACS loops           35, 35 out, +0.650   51, 5 out, -0.151    51, 0 out, +0.057    62, 0 out, +0.063
LLR units           88, 68 out, +0.559   143, 18 out, -0.271  143, 5 out, -0.064   139, 0 out, +0.016
multipliers         476, 416 out, +0.583 801, 122 out, -0.240 801, 17 out, -0.045  731, 33 out, +0.051
other logic         3, 3 out, +0.435     5, 4 out, -0.393     5, 0 out, -0.258     4, 0 out, +0.005
=================== ==================== ==================== ==================== ====================

(endpoints among the worst 1,000, those outside the window, and the median offset in ns, or -- where the class has none among them; no port, crossing or SRAM input is among them in any run)

Worst paths of C4
-----------------

The worst setup paths of sign-off's functional mode at the slow corner all start at the same read data register of the middle-row sample store:

=================================== ================================ ======== ======================================================================
Start                               End                              Slack    Main stages
=================================== ================================ ======== ======================================================================
``u_engine0.u_sample1.rdata[4]``    ``u_engine0.u_regen.res_e1[4]``  +0.569   launch clock 3.10 ns behind the engine's clock gate, clock to output
                                                                              0.84 ns into 129 fF, an a22oi_1 1.73 ns into 137 fF (462 um beside
                                                                              parallel wires), 24 more cells in 4.01 ns, capture clock 2.80 ns
                                                                              with 0.22 ns of reconvergence credit
``u_engine0.u_sample1.rdata[4]``    ``u_engine0.u_regen.res_e1[7]``  +0.578   the same, into another bit of the residual
``u_engine0.u_sample1.rdata[4]``    ``u_engine0.u_regen.res_e1[0]``  +0.585   the same
``u_engine0.u_sample1.rdata[4]``    ``u_engine0.u_regen.res_e1[1]``  +0.585   the same
=================================== ================================ ======== ======================================================================

Among sign-off's 300 worst setup endpoints the landing stores' read data registers (56), the channel estimate's branch registers (32), these residual registers (31) and the least-squares multipliers (30) come first.

What failed and what was not checked
------------------------------------

The window and the margins still fail on C4, so the correlation row stays in ``signoff/pending``.
The window was attempted three times (the fitted table in C2, the repair on global routes in C3, the margins in C4), and its best figure is C3's 978 of 1,000.
The margins were set once from measured losses (C4), and the largest loss then moved to new endpoints, because it is set by a few nets that detour or run beside parallel wires in the middle row, which no estimate before routing sees.
A margin that covers such a net would cover its wiring, not a loss of the estimate, so the margins were not raised to C4's largest losses.
The ``fe_clk`` margins were not derived from a measurement.
The synthesis loss of C1 to C3 was measured on its report's 20 endpoints only.
The correlation self-test passed on C4's build: the fitted table passes and the same table with its Metal3 capacitance 30% low fails.
The full sign-off, the views and the other own checks were not run on these layouts, and no layout of these runs is the hand-off.
