Whole sign-off S1
=================

Run S1 built the layout of commit ad77852 from a clean checkout (``make final views``, about 6 minutes on 6 threads) and ran the whole sign-off with ``--record`` on 6 cores, in 61 minutes.
The own checks ran beside it on the same build (``make own-checks``, 32 minutes), with the checks as of commit 07b9729, which changed no layout script.

The sign-off command's verdict was a pass:

::

  PASS  slack        42 of 42 items passed, 272 s
  PASS  electrical   19 of 19 items passed, 265 s
  PASS  clocks       16 of 16 items passed, 577 s
  PASS  ir           2 of 2 items passed, 975 s
  PASS  lvs          13 of 13 items passed, 1197 s
  PASS  equiv        6 of 6 items passed, 1309 s
  PASS  gatesim      24 of 24 items passed, 1413 s
  PASS  rtl          7 of 7 items passed, 1883 s
  PASS  mutants      2 of 2 items passed, 2488 s
  PASS  drc          3 of 3 items passed, 3628 s
  SIGNOFF PASS clinker_tic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable only because the clean checkout stood without the locked limits' source beside it; ``record`` wrote ``runs/signoff.csv`` for later runs to be compared with.

==================================== ================
Figure                               S1
==================================== ================
setup slack, functional, slow        +0.235 ns
hold slack, functional, fast         +0.108 ns
hold slack, shift, fast              +0.070 ns
clock skew, latency, slew            0.131 ns, 2.74 ns, 84 ps
static IR drop                       0.13%
placed cells, utilization            108,736, 62.7%
DRC, router violations               0, 0
power, workload                      108 mW
lines, branches covered              98.7%, 97.9%
mutants caught                       28 of 30, 16 of 20
==================================== ================

The block is not signed off, because three of the project's own checks miss their targets on this layout (listed in ``signoff/pending``):

::

  FAIL window      267 of 1000 within +-5% of the period, 733 outside, 0 missing; mean offset +0.483 ns, largest 2.41 windows
  FAIL margins     every stage's margin covers the largest loss of its worst endpoints
  FAIL layer_rc    every judged layer's fit within 10% of the table (over: Metal2 Metal3 Metal4 Metal5)
  FAIL keepout       final: box 2117.8 1567.3 2417.8 1867.3: placement blockage yes, obstructions on none (missing Metal1 Metal2 Metal3 Metal4 Metal5)
  FAIL sram_lead     12 SRAM clock pins lead their clock's mean register arrival by 0.935 to 1.014 ns at slow (wanted 0.9 to 1.0 ns); outside: u_outbuf.u_mem/A_CLK 1.014
  equiv: exit 2 after 1184 s

The placement estimates are optimistic by 0.47 ns at the median because the per-layer capacitance table sits 11 to 22% under extraction; the fitted table that the correlation run writes is the next step, with stage margins set from the measured losses.
The keep-out holds no wire (0 of 109,205 routed nets cross it), but its Metal1 to Metal5 blockage is not carried into the final DEF.
The equivalence checker proves the placed netlist equal to the RTL (exit 0 in 480 s) and gives no answer on the routed one, where 37 points on the landing buffers' port A stay undecided behind the copy of the engine clock gate that drives the SRAM clock pins; the sign-off command's own equivalence and RTL checks pass on the routed netlist.
The scan shift through all 16 chains, the four-state reset simulation, the hold-buffer share (0.18%), the clock-tree bars and the SRAM input hold (0.316 ns at slow, 0.100 ns at fast) pass.
