Correlation runs C11 to C29: the tree's derates, the repairs' sizes and the margins derived
===========================================================================================

The release layout of 1.1 (S4) kept 985 of its worst 1,000 endpoints within the correlation window, and neither the placement nor the clock-tree margin covered its stage's largest loss.
C8 had traced two causes: the built clocks' derates, which placement did not see, and the design repair on global routes, which sized down cells that the timing repair had sized up.
These runs act on both, find three more causes on the way, and derive the stage margins from two layouts.
Each run builds the whole flow from synthesis with 6 threads and is judged by ``make correlation`` and ``make clock-tree``; the second seed of a pair is drawn with ``make PNR_SEED=2``.
C11 to C17 ran in work trees that held each change before it was committed, C12 with the estimate fitted on S4's tree; the commit given is the one that holds the change as kept.

Runs
----

===== ============================================================================ ==============
Run   Change (each run keeps the changes above it unless said)                      Commit
===== ============================================================================ ==============
C11   the design repair on global routes keeps the timing repair's sizes            6e010a3
C12   the placement's timing gets the built tree's derates, register by register   20f2bf1
      (fitted on S4's tree)
C13   C12 with a non-default rule on every level of the clock tree                  not kept
C14   C12 with the scan-enable tree built at placement and a 77 ps clock slew       not kept
      at the placement
C15   C12 with the scan-enable tree built at placement                              not kept
C16   the repair after the tree and on global routes moves no cells                 5d88d23
C17   no non-default rule on the clock tree; the estimate refitted on this tree     f6cfc31
C18   the tool's settings in the repair after placement; seeds 1 and 2 (C19) gave   767f04f
      the same layout, since the seed did not reach the placer
C20   the seed reaches the placer; scan chains reordered nearest leaf first;        2945c51
      seeds 1 and 2 (C21)
C22   stage margins derived from C20 and C21; seeds 1 and 2 (C23)                   5efe493
C24   every net's transition held to 0.75 ns in the flow; seeds 1 and 2 (C25)       8f09d79
C26   as C24 with the limit on data paths alone; seeds 1 and 2 (C27)                not kept
C28   as C24 with the margins derived again from C24 and C25; seeds 1 and 2 (C29)   not kept
===== ============================================================================ ==============

Figures
-------

Placement and clock-tree losses are the largest among each stage's worst 1,000 endpoints of the clock (all 562 on ``fe_clk``), placed or clock-tree slack less extracted route slack, margins taken out.
The layer fit is the range of the judged layers' capacitance over the table.
Insertion is the latest register arrival of ``clk`` at slow, skew the spread of the latest arrivals.
Setup and hold are the worst slacks on extracted wires as the ECO stage reads them before it edits (both corners), and cells are the placed cells less fillers and macros.
The ``fe_clk`` losses of C11 to C13 were not measured, since the check took them per clock only from C14 on.

===== ============ ======= ============= ============= ============= ============= ============= =======
Run   In window    Median  Placement     Clock-tree    Layer fit     Insertion,    Setup, hold   Cells
      (largest,    offset  loss, clk,    loss, clk,                  skew (ns)     (ns)
      windows)     (ns)    fe_clk (ns)   fe_clk (ns)
===== ============ ======= ============= ============= ============= ============= ============= =======
S4    985 (1.40)   +0.130  0.546, --     0.405, --     0.961-1.064   2.603, 0.159  0.628, 0.087  107,826
C11   997 (1.10)   +0.081  0.431, --     0.257, --     0.950-1.092   --            0.792, 0.065  107,825
C12   999 (1.02)   +0.018  0.397, --     0.274, --     0.955-1.062   2.654, 0.184  0.668, 0.043  108,366
C13   996 (1.06)   +0.011  0.415, --     0.341, --     --            2.706, 0.226  0.710, 0.055  108,395
C14   994 (1.13)   +0.035  0.442, 0.616  0.413, 0.453  --            --            0.690, 0.056  108,254
C15   997 (1.09)   +0.038  0.426, 0.609  0.302, 0.314  --            --            0.680, 0.053  108,363
C16   1000 (0.96)  +0.015  0.376, 0.837  0.304, 0.592  0.944-1.075   2.695, 0.221  0.732, 0.064  108,353
C17   999 (1.07)   +0.024  0.419, 0.658  0.348, 0.409  0.955-1.058   2.666, 0.181  0.712, 0.056  108,371
C18   997 (1.18)   +0.021  0.460, 0.557  0.463, 0.428  --            2.662, 0.183  0.617, 0.058  108,446
C20   998 (1.03)   +0.015  0.403, 0.606  0.335, 0.493  0.950-1.058   2.693, 0.178  0.618, 0.063  108,381
C21   996 (1.35)   +0.036  0.382, 0.814  0.360, 0.733  0.974-1.118   2.716, 0.137  0.766, 0.048  108,486
C22   994 (1.45)   +0.040  0.475, 0.866  0.449, 0.715  0.986-1.065   2.684, 0.163  0.618, 0.088  109,017
C23   1000 (1.00)  +0.050  0.391, 0.753  0.349, 0.407  0.954-1.088   2.726, 0.138  0.605, -0.001 108,925
C24   1000 (0.88)  +0.043  0.344, 0.745  0.275, 0.370  0.939-1.073   2.769, 0.140  0.690, 0.061  111,262
C25   1000 (0.95)  +0.059  0.371, 0.751  0.252, 0.305  0.974-1.005   2.948, 0.145  0.763, 0.049  110,819
C26   1000 (0.80)  +0.051  0.311, 0.454  0.265, 0.346  0.847-1.121   2.662, 0.158  0.773, 0.036  110,685
C27   1000 (0.71)  +0.030  0.276, 0.450  0.174, 0.266  0.889-1.121   2.637, 0.179  0.851, 0.055  110,473
C28   995 (1.22)   +0.034  0.478, 0.922  0.416, 0.235  0.882-1.159   2.621, 0.156  0.793, 0.069  110,538
C29   998 (1.04)   +0.057  0.407, 0.737  0.279, 0.317  0.972-1.093   2.822, 0.189  0.797, 0.071  111,188
===== ============ ======= ============= ============= ============= ============= ============= =======

The margins in force were 0.42 and 0.32 ns on ``clk`` (placement, clock tree) up to C21, 0.43 and 0.39 ns from C22 on, and 0.40 and 0.30 ns in C28 and C29.
The layer fits of C13 to C15 and C18 were not kept, nor the clock-tree reports of C11, C14 and C15 (their folders were removed to free disk space).
The ECO stage repairs the hold miss of C23 (-0.001 ns at its start).
The flow's own power report, whose activity is not the sign-off's workload, read 0.30 to 0.59 W on these nearly equal netlists, so it is not compared here; the sign-off's power of the release layout is in the record of S5.

The largest placement loss of each group among the worst 1,000 ``clk`` endpoints, in ns:

===== =========== ========== ========= ========== ======== ========== =======
Run   SRAM read   Regen-     Combiner  Channel    Decoder  Equalizer  Other
      data        erator               estimate            (other)
===== =========== ========== ========= ========== ======== ========== =======
S4    0.335       0.515      0.546     0.309      0.419    0.285      0.188
C11   0.326       0.431      0.371     0.167      0.294    0.303      0.140
C12   0.105       0.347      0.397     0.286      0.218    0.087      0.187
C16   0.128       0.376      0.233     0.318      0.196    0.089      0.162
C17   0.117       0.419      0.224     0.270      0.250    0.101      0.152
C20   0.118       0.403      0.264     0.182      0.124    0.096      0.191
C21   0.116       0.261      0.151     0.199      0.185    0.382      0.187
C22   0.110       0.475      0.127     0.119      0.136    0.038      0.223
C23   0.121       0.376      0.115     0.391      0.275    0.177      0.202
C24   0.105       0.344      0.214     0.232      0.202    0.124      0.283
C25   0.148       0.371      0.212     0.255      0.151    0.122      0.299
===== =========== ========== ========= ========== ======== ========== =======

Clock trees before and after
----------------------------

``make clock-tree`` on S4's layout and on C24's, which the release run S5 rebuilds, at the slow corner:

============================================= =============== ===============
Figure                                        S4              C24 (S5)
============================================= =============== ===============
``clk`` insertion (latest), skew              2.603, 0.159 ns 2.769, 0.140 ns
``fe_clk`` insertion (latest), skew           1.511, 0.017 ns 1.525, 0.011 ns
derates' loss within a gate's tree, median    0.088 ns        0.088 ns
derates' loss from the SRAMs, median          0.194 ns        0.211 ns
largest clock-tree loss, ``clk``              0.405 ns        0.275 ns
============================================= =============== ===============

The 20 largest placement losses, with each path's unshared launch and capture clock delay (nominal), its loss to the derates after the common-path credit, and its skew (names shortened).
On S4 the placement's slack had no clock estimate; on C24 it has:

::

  S4
    loss derate   skew launch capture    um  endpoint <- startpoint @ common cell
    0.546  0.072 -0.002  0.720   0.722   601  u_eq.u_irc.branch0_i[20]/D <- u_eq.u_irc.weight[17] @ clkbuf_3_0_0
    0.515  0.110 +0.014  1.112   1.098   559  u_regen.res_e0[27]/D <- u_regen.step[0] @ clkbuf_0
    0.490  0.112 +0.074  1.154   1.080   469  u_regen.part[0].regen[16]/D <- u_regen.sym[3][7] @ clkbuf_0
    0.469  0.072 -0.002  0.720   0.722   593  u_eq.u_irc.branch0_i[23]/D <- u_eq.u_irc.weight[17] @ clkbuf_3_0_0
    0.468  0.112 +0.070  1.154   1.085   483  u_regen.part[0].regen[17]/D <- u_regen.sym[3][7] @ clkbuf_0
    0.462  0.072 -0.002  0.720   0.722   584  u_eq.u_irc.branch0_i[22]/D <- u_eq.u_irc.weight[17] @ clkbuf_3_0_0
    0.455  0.112 +0.022  1.135   1.112   248  u_regen.part[2].regen[16]/D <- u_regen.sym[2][2] @ clkbuf_0
    0.447  0.114 +0.037  1.154   1.118   384  u_regen.part[0].regen[13]/D <- u_regen.sym[3][7] @ clkbuf_0
    0.444  0.113 +0.019  1.135   1.116   265  u_regen.part[2].regen[17]/D <- u_regen.sym[2][2] @ clkbuf_0
    0.433  0.112 +0.022  1.135   1.112   244  u_regen.part[2].regen[13]/D <- u_regen.sym[2][2] @ clkbuf_0
    0.419  0.090 -0.003  0.899   0.902    73  u_dec.metric[138]/D <- u_dec.metric[112] @ clkbuf_2_1_0
    0.403  0.073 +0.018  0.741   0.723   119  u_eq.u_irc.branch0_i[25]/D <- u_eq.u_irc.operand[22] @ clkbuf_3_0_0
    0.399  0.112 +0.023  1.135   1.112   224  u_regen.part[2].regen[14]/D <- u_regen.sym[2][2] @ clkbuf_0
    0.398  0.072 -0.006  0.720   0.725   571  u_eq.u_irc.branch0_i[21]/D <- u_eq.u_irc.weight[17] @ clkbuf_3_0_0
    0.393  0.074 +0.012  0.741   0.729   216  u_eq.u_irc.branch0_i[28]/D <- u_eq.u_irc.operand[22] @ clkbuf_3_0_0
    0.389  0.073 +0.017  0.741   0.724   136  u_eq.u_irc.branch0_i[24]/D <- u_eq.u_irc.operand[22] @ clkbuf_3_0_0
    0.387  0.113 +0.018  1.135   1.117   267  u_regen.part[2].regen[18]/D <- u_regen.sym[2][2] @ clkbuf_0
    0.386  0.112 +0.023  1.135   1.111   234  u_regen.part[2].regen[15]/D <- u_regen.sym[2][2] @ clkbuf_0
    0.382  0.074 +0.012  0.741   0.729   249  u_eq.u_irc.branch0_i[26]/D <- u_eq.u_irc.operand[22] @ clkbuf_3_0_0
    0.377  0.096 +0.007  0.966   0.959   391  u_regen.part[0].regen[15]/D <- u_regen.sym[3][7] @ clkbuf_2_0_0

::

  C24
    loss derate   skew launch capture    um  endpoint <- startpoint @ common cell
    0.344  0.074 +0.027  0.749   0.722   185  u_regen.part[0].regen[17]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.332  0.074 +0.027  0.749   0.722   168  u_regen.part[0].regen[18]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.328  0.074 +0.027  0.749   0.722   183  u_regen.part[0].regen[16]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.326  0.074 +0.027  0.749   0.722   206  u_regen.part[0].regen[15]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.324  0.073 +0.028  0.749   0.720   221  u_regen.part[0].regen[14]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.308  0.075 +0.001  0.749   0.748   213  u_regen.part[0].regen[13]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.297  0.075 +0.001  0.749   0.747   221  u_regen.part[0].regen[12]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.283  0.075 -0.031  0.730   0.762  1054  u_ls.mul[4].low[17]/D <- u_ls.lstar[1] @ clkbuf_4_1_0
    0.278  0.075 -0.037  0.730   0.768  1000  u_ls.mul[5].high[13]/D <- u_ls.lstar[1] @ clkbuf_4_1_0
    0.272  0.075 -0.038  0.730   0.768  1038  u_ls.mul[4].low[18]/D <- u_ls.lstar[1] @ clkbuf_4_1_0
    0.267  0.074 +0.024  0.749   0.725   267  u_regen.part[0].regen[10]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.252  0.075 -0.035  0.730   0.766  1013  u_ls.mul[4].low[19]/D <- u_ls.lstar[1] @ clkbuf_4_1_0
    0.247  0.075 +0.001  0.749   0.748   231  u_regen.part[0].regen[11]/D <- u_regen.sym[3][2] @ clkbuf_4_1_0
    0.245  0.075 -0.039  0.730   0.770   862  u_ls.mul[5].high[14]/D <- u_ls.lstar[1] @ clkbuf_4_1_0
    0.238  0.075 -0.040  0.730   0.770   827  u_ls.mul[5].high[15]/D <- u_ls.lstar[1] @ clkbuf_4_1_0
    0.232  0.062 -0.020  0.613   0.634   698  u_chest.res_e0[26]/D <- u_chest.branch[0].tap[1].acc_i[20] @ clkbuf_5_9_0
    0.229  0.062 -0.020  0.613   0.633   728  u_chest.res_e0[22]/D <- u_chest.branch[0].tap[1].acc_i[20] @ clkbuf_5_9_0
    0.226  0.062 -0.020  0.613   0.633   735  u_chest.res_e0[24]/D <- u_chest.branch[0].tap[1].acc_i[20] @ clkbuf_5_9_0
    0.225  0.062 -0.020  0.613   0.634   717  u_chest.res_e0[23]/D <- u_chest.branch[0].tap[1].acc_i[20] @ clkbuf_5_9_0
    0.225  0.074 -0.028  0.730   0.758   874  u_ls.mul[5].low[15]/D <- u_ls.lstar[1] @ clkbuf_4_1_0

The tree's derates cost the same as before, 0.07 to 0.11 ns on these paths, and the placement now sees them: the largest loss fell from 0.546 to 0.344 ns, and what is left of it is the data path's.

Causes and fixes
----------------

**Sizes on global routes (C11).**
The design repair after global routing sized every driver to its target slew, 1,027 cells in S4's layout, and 246 of them were cells that the placement's timing repair had sized up on paths that met: ``rebuffer19346`` went from ``inv_8`` to ``inv_1`` on the combiner's weight fan-out, ``fanout15621`` from ``buf_4`` to ``buf_1`` on the regenerator's symbol fan-out.
The repair is now wrapped so that only drivers of nets that still break a slew, capacitance or fanout limit keep a smaller size, which left no net over a limit.
The window went from 985 to 997 and the clock-tree loss from 0.405 to 0.257 ns.

**The tree's derates (C12, C17).**
Read path by path on S4's layout, the clock cost the tail's regenerator and combiner paths only 0.06 to 0.14 ns between placement and the tree, and the read-data registers of the SRAMs, whose clock branch shares only the port with theirs, 0.19 ns on every path.
``make clock-tree`` fits the unshared delay per side against the registers' distance, and the placement's timing repair now sees each register's loss (technology set-up, "Placement's view of the clock tree").
The SRAM read-data registers' median offset fell from +0.236 to +0.033 ns, and the median over the worst 1,000 from +0.081 to +0.018 ns.

::

  C17 tree, fit per side: base 0.515 ns, step 0.112 ns, cap 1.199 ns, root 1.199 ns, insertion 2.454 ns
    paths          count   loss  model  error p5  median    p95
    within a gate    720  0.092  0.088    -0.040  +0.001 +0.036
    from SRAMs       280  0.200  0.200    -0.002  +0.000 +0.002

**Cell moves after placement (C16).**
In C12 the repair after the tree moved 104 cells off the supply rails that sag most, and those of the combiner's worst path went 28 and 46 um from where placement had timed them, 0.2 ns on that path.
The repairs after the tree and on global routes now move no cells, and C16 kept all 1,000 endpoints in the window.

**Non-default clock rules (C13, C17) and the scan-enable tree (C14, C15).**
Neither change helped the window; C13's tree was the longest, and the scan-enable tree built at placement moved the tail by no more than the spread between runs, so both were left out.
C17 builds the tree without non-default rules; its insertion and skew (2.666, 0.181 ns) lie within the spread of the default's (C12, C16).

**Scan links (C18, C20).**
The reorder by clock-tree leaf after the tree took the leaves in the order of their first flop on the chain, which strung 101 links over 300 um (37 in the placement's stitch) and lengthened the chains from 239 to 337 mm in C18.
The links hang on the flops' own outputs: the read-data register ``u_sample1.rdata[25]`` drove 1,250 um after the reorder against a 697 um span at placement, and its paths lost 0.31 ns before routing.
The chain now goes to the nearest leaf and takes its flops nearest first.

**Slow edges on long wires (C22 to C25).**
With the derates and sizes in hand, the tail in C22 and C23 was made of weak gates on long wires: ``_114913_`` (``xnor2_1``) drove 0.109 pF estimated and 0.085 pF extracted with a 1.4 ns edge, and its path came out 0.53 ns faster than placed; ``_076169_`` (``o21ai_1``) drove 341 um with 58% coupling, and its path came out 0.46 ns slower.
Such a delay follows the wire's capacitance almost in proportion, so an estimate 20% off moves the path by tenths of a nanosecond either way.
The flow's constraints now hold every net's transition to 0.75 ns, which the repairs at placement, after the tree and on global routes meet by sizing and buffering, for about 2,200 more cells.
Both seeds then pass all three flow measurements (C24, C25).
Held on data paths alone (C26, C27), the limit left the clock tree shorter but moved the layer fit out of its 10% on Metal2 and Metal3 on both seeds, so the limit stays on every net.

**Margins (C20 to C29).**
The margins of C22 on come from C20 and C21 (the larger of the two largest losses, plus the spread between them) and are judged on C24 and C25, the two layouts of the flow as it stands (technology set-up, "Stage margins").
Margins derived again from C24 and C25 (0.40 and 0.30 ns on ``clk``, 0.76 and 0.44 ns on ``fe_clk``) cut the placement's repair, and C28 and C29 then lost more than those margins and left five and two endpoints outside the window, so they were not kept.

What was not done
-----------------

The plan for the derates' loss in the clocking section of the plan was written after C13 and C17 had run, not before them.
No change reduced the derates' loss at its cause: the fanout limit fixes the tree's levels, and an SRAM branch cannot leave the register tree deeper down and still lead it (plan, "Clocking").
The estimate that placement sees stands in for it.
The window and the margins hold on two seeds of one commit; the spread between runs (the largest offset moved from 0.71 to 1.45 windows over C16 to C29 with small changes) shows that a third seed may not.
