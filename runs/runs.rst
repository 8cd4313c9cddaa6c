Runs
====

Each run that decided something, with its stage reached and main figures.
Setup and hold slacks are the worst over ``clk`` and ``fe_clk`` at the slow corner (hold at slow and fast), in ns; placement figures are on estimated wires with ideal clocks, routed ones on extracted wires.
The records give the reports' lines, the causes and the fixes.

===== ================================ ============== ========= ===== ======= ============= ===== ======================= ========================
Run   Design                           Stage          Setup     TNS   Hold    Overflow      DRC   Cells, cell area        Record
===== ================================ ============== ========= ===== ======= ============= ===== ======================= ========================
R0    two engines                      placement      +0.625    0     +0.217  not routed    --    190,585 synthesized     ``engine_count.rst``
R1    one engine                       placement      +0.794    0     +0.205  not routed    --    97,566 synthesized,     ``engine_count.rst``
                                                                                                  105,202 placed
R2    reference model, 150 blocks      model          --        --    --      --            --    --                      ``turbo_gain.rst``
R3    one engine, engine testbench     RTL            --        --    --      --            --    7,678 cycles a block    ``turbo_gain.rst``
R4    one engine                       GDS            +0.52     0     +0.10   3 edges       31    108,679 placed,         ``first_layout.rst``
                                                                                                  1,581,885 um2
S1    one engine, clean checkout       sign-off       +0.235    0     +0.070  6 edges       0     108,736 placed,         ``signoff_s1.rst``
                                                                                                  1,585,220 um2
C1    one engine, as S1                sign-off slack +0.235    0     +0.070  --            0     --                      ``correlation_c1.rst``
C2    fitted RC table                  sign-off slack +0.755    0     +0.067  --            0     --                      ``correlation_c1.rst``
C3    repair on global routes to       sign-off slack +0.543    0     +0.066  --            0     --                      ``correlation_c1.rst``
      failing paths
C4    clk margins from C3's losses     sign-off slack +0.569    0     +0.074  --            0     --                      ``correlation_c1.rst``
K1    scan reorder end to end,         GDS, checks    +0.217    0     +0.064  --            0     108,077 placed          ``scan_k1.rst``
      scan-enable tree filled to 8
K2    scan-enable buffers sized by     GDS, checks    +0.354    0     +0.065  --            0     107,659 placed,         ``scan_k1.rst``
      slew, kept from repair                                                                      1,578,770 um2
R5    stores' own clock gate           GDS, checks    +0.114    0     +0.036  0 edges       0     316 hold cells          ``closure_r5.rst``
V1    one engine, layout of S1         hand-off views --        --    --      --            --    --                      ``views_v1.rst``
V2    present design, clean build      hand-off views --        --    --      --            --    --                      ``views_v2.rst``
R6    R5, K2 and C4 merged             GDS, checks    +0.632    0     +0.083  0 edges       0     125 hold cells          ``correlation_c5.rst``
C5    table refitted on R6, repair     correlation    --        --    --      --            --    --                      ``correlation_c5.rst``
      after the tree to failing paths
C6    C5, SRAM lead under derates,     correlation    --        --    --      --            --    --                      ``correlation_c5.rst``
      placement margin 0.46 ns
C7    C5, SRAM lead under derates      correlation    --        --    --      --            --    --                      ``correlation_c5.rst``
R6a   routed lead trim by buffer size  GDS            --        --    --      --            --    --                      ``closure_r7.rst``
R6b   routed trim steps undone         GDS, targets   --        --    --      --            --    --                      ``closure_r7.rst``
R7    each SRAM pin its own branch     GDS, checks    see S2    --    --      --            0     --                      ``closure_r7.rst``
S2    one engine, clean checkout       sign-off       +0.787    0     +0.086  0 edges       0     107,809 placed,         ``signoff_s2.rst``
      (commit fb1efc7)                                                                            1,585,270 um2
R1.0  release run, clean checkout      sign-off,      +0.787    0     +0.086  0 edges       0     107,809 placed          ``release_r10.rst``
      (commit c48d99e)                 --release
C8    R1.0 rebuilt, tail traced net    correlation    --        --    --      --            --    --                      ``correlation_c8.rst``
      by net
C9    design repair on global routes   correlation    --        --    --      --            --    --                      ``correlation_c8.rst``
      to same-footprint cells
C10   no design repair on global       correlation    --        --    --      --            --    --                      ``correlation_c8.rst``
      routes
S3    one engine, clean checkout       sign-off       +0.787    0     +0.086  0 edges       0     107,809 placed          ``signoff_s3.rst``
      (commit a4d67cd)
R1.1  release run, clean checkout      sign-off,      +0.787    0     +0.086  0 edges       0     107,809 placed          ``release_r11.rst``
      (commit 36a87d1)                 --release
Q1    equivalence in two steps         own equiv      --        --    --      --            --    --                      ``equiv_q1.rst``
      through the synthesized netlist
R1.1b release run, clean checkout      sign-off,      +0.787    0     +0.086  0 edges       0     107,809 placed          ``release_r11b.rst``
      (commit 329f9ad)                 --release
R8    landing buffers, ECO stage       GDS, targets   --        --    --      --            0     127 hold cells          ``closure_r8.rst``
      (commit 1925934)
R8a   trees lengthened in turn,        GDS, targets,  +0.677    0     +0.089  --            0     114 hold cells          ``closure_r8.rst``
      stores' gate buffered            layout checks
      (commit 92d19a5)
R8b   ECO window 0.03 ns               GDS, targets,  +0.677    0     +0.089  --            0     114 hold cells          ``closure_r8.rst``
      (commit 60ecc47)                 slack, routing
R9    R8b rebuilt in the style of S3   GDS, targets,  +0.677    0     +0.089  --            0     114 hold cells          ``closure_r9.rst``
      (commit 7790250)                 correlation,
                                       slack, routing
R9a   latest clk leaf's feed sized up  GDS, targets,  +0.677    0     +0.089  --            0     114 hold cells          ``closure_r9.rst``
      in the ECO stage                 correlation,
      (commit 4bc5c91)                 slack, routing
S4    ECO stage, clean checkout        sign-off       +0.677    0     +0.089  0 edges       0     107,826 placed          ``signoff_s4.rst``
      (commit adaebc7)
V3    hand-off views of S4             views, Liberty --        --    --      --            --    --                      ``views_v3.rst``
                                       match
R1.1c release run, clean checkout      sign-off,      +0.677    0     +0.089  0 edges       0     107,826 placed          ``release_r11c.rst``
      (commit db23028)                 --release
C11   design repair on global routes   correlation    --        --    --      --            --    107,825 placed          ``correlation_c11.rst``
      keeps the repair's sizes
C12   placement sees the tree's        correlation    --        --    --      --            --    108,366 placed          ``correlation_c11.rst``
      derates
C13   C12, non-default rule on every   correlation    --        --    --      --            --    108,395 placed          ``correlation_c11.rst``
      clock level
C14   C12, scan-enable tree at         correlation    --        --    --      --            --    108,254 placed          ``correlation_c11.rst``
      placement, 77 ps clock slew
C15   C12, scan-enable tree at         correlation    --        --    --      --            --    108,363 placed          ``correlation_c11.rst``
      placement
C16   repairs after placement move     correlation    --        --    --      --            --    108,353 placed          ``correlation_c11.rst``
      no cells
C17   no non-default clock rule        correlation    --        --    --      --            --    108,371 placed          ``correlation_c11.rst``
C18   the tool's settings in the       correlation    --        --    --      --            --    108,446 placed          ``correlation_c11.rst``
      placement's repair (C19 the
      same)
C20   seed 1, scan reorder nearest     correlation    --        --    --      --            --    108,381 placed          ``correlation_c11.rst``
      leaf first (commit 2945c51)
C21   as C20, seed 2                   correlation    --        --    --      --            --    108,486 placed          ``correlation_c11.rst``
C22   seed 1, derived margins          correlation    --        --    --      --            --    109,017 placed          ``correlation_c11.rst``
      (commit 5efe493)
C23   as C22, seed 2                   correlation    --        --    --      --            --    108,925 placed          ``correlation_c11.rst``
C24   seed 1, transitions held to      correlation    --        --    --      --            --    111,262 placed          ``correlation_c11.rst``
      0.75 ns (commit 8f09d79)
C25   as C24, seed 2                   correlation    --        --    --      --            --    110,819 placed          ``correlation_c11.rst``
C26   C24, limit on data paths         correlation    --        --    --      --            --    110,685 placed          ``correlation_c11.rst``
      alone, seed 1 (C27 seed 2)
C28   C24, margins derived again,      correlation    --        --    --      --            --    110,538 placed          ``correlation_c11.rst``
      seed 1 (C29 seed 2)
S5    clean checkout                   sign-off       +0.761    0     +0.074  0 edges       0     111,262 placed          ``signoff_s5.rst``
      (commit 70642e0)
V4    hand-off views of S5             views, Liberty --        --    --      --            --    --                      ``views_v4.rst``
                                       match
R1.2  release run, clean checkout      sign-off,      +0.761    0     +0.074  0 edges       0     111,262 placed          ``release_r12.rst``
      (commit 7b9303d)                 --release
Q2    synthesized netlist against      own equiv      --        --    --      --            --    97,796 synthesized      ``equiv_release.rst``
      release 1.2's (commit 4efd1fd)
H1    derivative, trial builds of      GDS            --        --    --      GRT-0232:     --    engine 89,622, top      ``levels_h1.rst``
      both levels (commits f67c9e5                                            996 nets over       7,766 synthesized
      to 3d556c4)                                                             1032 tracks
H2    derivative, engine and top with  GDS, views     --        --    --      76, 89 edges  0     engine 89,680, top      ``levels_h1.rst``
      a 450 um band (57a820b)                                                                     7,773 synthesized
FT1   flat timing across H2's levels   own check      +0.146    0     +0.001  --            --    spread 0.305 ns         ``levels_h1.rst``
SE1   engine of H2, whole sign-off     sign-off       +0.087    0     +0.074  --            1     103,416 placed          ``signoff_levels_1.rst``
      (c15dd72)
H3    H2 with rows clear of the        GDS, views     --        --    --      --            0     engine 101,795 placed   ``levels_h1.rst``
      stores (5b170ba)
SE2   engine of H3, whole sign-off     sign-off       -0.195    -0.37 +0.062  --            0     101,795 placed,         ``signoff_levels_1.rst``
      with --record (e29eb01)                                                                     1,440,136 um2
ST1   top of H3, before SE2 ended      sign-off       +0.192    0     +0.095  --            --    --                      ``signoff_levels_1.rst``
ST2   top of H3, whole sign-off with   sign-off       +0.192    0     +0.095  --            0     13,774 placed,          ``signoff_levels_1.rst``
      --record (e29eb01)                                                                          238,877 um2
CI7   test command, clean checkout     CI, all levels --        --    --      --            --    41 min 13 s             ``signoff_levels_1.rst``
      (959e2f2)
CI8   test command, clean checkout     CI, all levels --        --    --      --            --    21 min 23 s             ``signoff_levels_1.rst``
      (7f82547), alone
E1    engine, ECO rounds, trunks       GDS, sign-off  +0.168    0     +0.067  --            0     clock pin 64 ps         ``closure_d1.rst``
      routed first, leaves within 100  timing
      um (d131399 less the trunk
      sizes)
E2    engine, trunk sizes on both      GDS, sign-off  +0.242    0     +0.064  --            0     --                      ``closure_d1.rst``
      branches (d131399)               timing
T1    top on E2, placement repairs     GDS, flat      +0.410    0     +0.065  --            0     spread 0.209 ns; hold   ``closure_d1.rst``
      setup only                       timing                                                     cells 0.51%
C-E2  correlation of E2                own check      --        --    --      --            --    763 of 1,000 in window  ``closure_d1.rst``
C-T1  correlation of a rebuilt top     own check      --        --    --      --            --    155 of 1,000 in window  ``closure_d1.rst``
      (below)
E3    engine, own wire table and clock GDS, sign-off  -2.045    --    +0.077  --            0     rst_n to the stores'    ``closure_d1.rst``
      estimate, start/rst_n held from  timing                                                     clock gate
      the mean
E4    E3 with -add_delay               GDS, sign-off  -2.388    --    +0.075  --            0     start to cfg_table[67]  ``closure_d1.rst``
                                       timing
E5    E4's layout, constraints of E2   sign-off       +0.119    0     +0.075  --            0     spread 0.260 ns alone   ``closure_d1.rst``
                                       timing
T3    top on E5                        GDS, flat      --        --    --      --            0     spread 0.315 ns         ``closure_d1.rst``
                                       timing
E6    E5 with trunk rules, own folder  ECO            --        --    --      --            0     ECO skew 0.149 ns       ``closure_d1.rst``
E7    E5 with the flat block's wire    ECO            --        --    --      --            0     ECO skew 0.166 ns       ``closure_d1.rst``
      table, own folder
E8    engine, trunk rules              GDS, sign-off  -0.002    -0.00 +0.094  --            0     load_data0[30] round    ``closure_d1.rst``
                                       timing                   2                                 sample0
T4    top on E8, engines' ideal        GDS, flat      +0.348    0     +0.076  --            0     spread 0.194 ns         ``closure_d1.rst``
      latency by the view              timing
C-E8  correlation of E8                own check      --        --    --      --            --    947 of 1,000 in window  ``closure_d1.rst``
C-T4  correlation of T4                own check      --        --    --      --            --    844 of 1,000 in window  ``closure_d1.rst``
E9    engine, load-data registers at   ECO            --        --    --      --            0     flow view -0.082 at     ``closure_d1.rst``
      their pins, own folder                                                                      final
E10   E9, sizes kept from setup and    ECO            --        --    --      --            0     same sizes as E9        ``closure_d1.rst``
      hold
E11   E10, sizes before the repairs    ECO            --        --    --      --            0     flow view -0.065 at     ``closure_d1.rst``
                                                                                                  final (start)
E12   engine, start and rst_n hold 12% GDS, sign-off  +0.328    0     +0.084  --            0     1,451,961 um2           ``closure_d1.rst``
      (20ce44d)                        timing
T5    top on E12 (20ce44d)             GDS, sign-off  +0.943    0     +0.055  --            0     225,138 um2             ``closure_d1.rst``
                                       timing
FT3   flat timing across E12 and T5    own check      +0.782    0     +0.054  --            --    spread 0.169 ns         ``closure_d1.rst``
C-E12 correlation of E12               own check      --        --    --      --            --    977 of 1,000 in window  ``closure_d1.rst``
C-T5  correlation of T5                own check      --        --    --      --            --    952 of 1,000 in window  ``closure_d1.rst``
B-H3  H3 again: hold cells, views      own timing     --        --    --      --            --    587 of 656 hold cells   ``boundary_h3.rst``
      against flat timing                                                                         not needed
MD1   mutants of the top, held output  sign-off,      --        --    --      --            --    26/30 and 16/20         ``mutants_dual.rst``
      packet (feac041)                 mutants
MD2   mutants of the top, tail         sign-off,      --        --    --      --            --    26/30 and 16/20         ``mutants_dual.rst``
      impulses case (be40f83)          mutants
E13   engine of 20ce44d, placer seed   GDS            --        --    --      --            0     --                      ``closure_d1.rst``
      2, own folder
T6    top of 20ce44d on E12, placer    GDS            --        --    --      --            0     --                      ``closure_d1.rst``
      seed 2, own folder
C-E13 correlation of E13               own check      --        --    --      --            --    983 of 1,000 in window  ``closure_d1.rst``
C-T6  correlation of T6                own check      --        --    --      --            --    986 of 1,000 in window  ``closure_d1.rst``
V5    hand-off views of E12 and T5     views, read    --        --    --      --            --    15 files, no fault      ``views_v5.rst``
      (e52cbf9)                        back
LM-D1 top's Liberty models against     own check      --        --    --      --            --    52 scan checks over 5   ``views_v5.rst``
      both levels flat                                                                            ps
VM1   engine views against flat timing own check      --        --    --      --            --    38 pin checks over 5 ps ``views_match.rst``
      on E12 and T5
SE3   engine of E12, whole sign-off    sign-off       +0.328    0     +0.084  --            0     103,238 placed,         ``signoff_levels_2.rst``
      with --record (ff4035a)                                                                     1,452,032 um2
ST3   top of T5, whole sign-off with   sign-off       +0.943    0     +0.055  --            0     13,442 placed, 233,009  ``signoff_levels_2.rst``
      --record (034791b)                                                                          um2
CI9   test command, clean clone        CI, all levels --        --    --      --            --    failed at 28 min        ``signoff_levels_2.rst``
      (229f830)
CI10  test command, clean clone        CI, all levels --        --    --      --            --    28 min 23 s             ``signoff_levels_2.rst``
      (034791b)
RE2.0 release run of the engine, clean sign-off,      +0.328    0     +0.084  --            0     103,238 placed,         ``release_r20.rst``
      clone (298333e)                  --release                                                  1,452,032 um2
RT2.0 release run of the top, clean    sign-off,      +0.943    0     +0.055  --            0     13,442 placed, 233,009  ``release_r20.rst``
      clone (298333e)                  --release                                                  um2
CI11  test command, clean clone        CI, all levels --        --    --      --            --    22 min 15 s             ``release_r20.rst``
      (eeaff2d), alone
E14   engine, boundary buffers         final, views   +0.327    0     +0.069  --            0     --                      ``closure_d2.rst``
C-E14 correlation of E14               own check      --        --    --      --            --    957 of 1000 in window   ``closure_d2.rst``
E15s2 engine, seed 2                   final, views   +0.064    0     +0.088  --            0     --                      ``closure_d2.rst``
T7    top on E14's views               final, views   +0.713    0     +0.053  --            0     --                      ``closure_d2.rst``
VM2   engine views against flat        own check      --        --    --      --            --    66 checks over 5 ps     ``closure_d2.rst``
      timing, E14 and T7
T8    top on E15's views               final, views   +0.782    0     +0.073  --            0     --                      ``closure_d2.rst``
T8s2  top on E15's views, seed 2       final, views   +0.483    0     +0.071  --            0     --                      ``closure_d2.rst``
E16   engine, first own margins        final, views   +0.235    0     +0.090  --            0     margins not covered     ``closure_d2.rst``
E16s2 engine, seed 2                   final          +0.409    0     +0.069  --            0     margins not covered     ``closure_d2.rst``
T9    top, first own margins, on E16   final, views   +0.733    0     +0.015  --            0     margins covered         ``closure_d2.rst``
T9s2  top, seed 2                      final, views   +0.653    0     +0.020  --            0     margins covered         ``closure_d2.rst``
E17   engine, own margins (1.36, 1.36, final, views   +0.822    0     +0.093  --            0     margins covered; die    ``closure_d2.rst``
      1.13)                                                                                       3,648,150 um2
E17s2 engine, seed 2                   final          +0.711    0     +0.085  --            0     margins covered         ``closure_d2.rst``
T10   top, boundary buffers, on E17    final, views   +0.817    0     +0.083  --            0     margins covered         ``closure_d2.rst``
T10s2 top, seed 2                      final, views   +0.701    0     +0.031  --            0     margins not covered     ``closure_d2.rst``
VM4   engine views against flat        own check      --        --    --      --            --    12 checks over 5 ps     ``closure_d2.rst``
      timing, E17 and T10
LM-D2 top's models against both levels own check      --        --    --      --            --    3.4 ps at worst         ``closure_d2.rst``
      flat, E17 and T10
T11   top, own margins, on E17         final, views   +0.846    0     +0.073  --            0     margins covered         ``closure_d2.rst``
T11s2 top, seed 2                      final, views   +0.806    0     +0.085  --            0     margins covered         ``closure_d2.rst``
VM5   engine views against flat        own check      --        --    --      --            --    8 checks over 5 ps      ``closure_d2.rst``
      timing, E17 and T11
E18   engine, outline frozen, the flow final, views   +0.400    0     +0.100  --            0     margins covered; 66.0%  ``closure_d2.rst``
      of b385a72                                                                                  placed
E18s2 engine, seed 2                   final          +0.439    0     +0.083  --            0     margins covered         ``closure_d2.rst``
T12   top on E18, the flow of b385a72  final, views   +0.500    0     +0.060  --            0     margins covered         ``closure_d2.rst``
T12s2 top, seed 2                      final, views   +0.618    0     +0.069  --            0     margins covered         ``closure_d2.rst``
E19   engine, synthesis at its own     placement      --        --    --      not routed    --    66.6% placed, stopped   ``closure_d2.rst``
      margin
V6    hand-off views of E18 and T12    views, read    --        --    --      --            --    15 files, no fault      ``views_v6.rst``
      (b385a72)                        back
LM-D3 top's models against both levels own check      --        --    --      --            --    3.0 ps at worst         ``views_v6.rst``
      flat, E18 and T12
VM6   engine views against flat        own check      --        --    --      --            --    26 checks over 5 ps,    ``closure_d2.rst``
      timing, E18 and T12                                                                         all pessimistic
FT4   flat timing across both levels,  own check      +0.448    0     +0.051  --            --    clk spread 0.306 ns     ``closure_d2.rst``
      E18 and T12
SE4   engine of E18, whole sign-off    sign-off       +0.423    0     +0.100  --            0     106,808 placed,         ``signoff_levels_3.rst``
      with --record (b385a72)                                                                     1,495,741 um2
ST4   top of T12, whole sign-off with  sign-off,      --        --    --      --            --    crossings failed,       ``signoff_levels_3.rst``
      --record (b5cf067)               stopped                                                    stopped before DRC
ST5   top of T12, whole sign-off with  sign-off       +0.445    0     +0.055  --            0     12,693 placed, 236,805  ``signoff_levels_3.rst``
      --record (98cc0e9)                                                                          um2
RE2.1 release run of the engine, clean sign-off,      +0.423    0     +0.100  --            0     106,808 placed,         ``release_r21.rst``
      clone (d7c87ee)                  --release                                                  1,495,741 um2
RT2.1 release run of the top, clean    sign-off,      +0.445    0     +0.055  --            0     12,693 placed, 236,805  ``release_r21.rst``
      clone (d7c87ee)                  --release                                                  um2
CI12  test command, clean clone        CI, all levels --        --    --      --            --    23 min 53 s             ``release_r21.rst``
      (f454c6d), alone
E20   engine, start's hold from the    final, views   +0.163    0     +0.019  --            0     66.1% placed, spread    ``closure_d3.rst``
      mean arrival (first form)                                                                   0.265 ns
E21   engine, hold set first, tree     final, views   +0.958    0     +0.033  --            0     66.1% placed, spread    ``closure_d3.rst``
      untangled                                                                                   0.154 ns
E21s2 engine, seed 2                   final, views   +0.879    0     +0.064  --            0     66.0% placed, spread    ``closure_d3.rst``
                                                                                                  0.127 ns
E22   engine, margins 0.61, 0.61, 0.48 final, views   +0.818    0     +0.035  --            0     64.9% placed, spread    ``closure_d3.rst``
      ns (c6d41c1)                                                                                0.201 ns, margins
                                                                                                  covered
E22s2 engine, seed 2                   final, views   +0.080    0     +0.089  --            0     65.0% placed, spread    ``closure_d3.rst``
                                                                                                  0.148 ns, margins
                                                                                                  covered
E23   engine, sg13g2_buf_2 at the      final, views   +0.237    0     +0.064  --            0     65.0% placed, views'    ``closure_d3.rst``
      outputs                                                                                     experiment
E24   engine, start and rst_n from the final, views   +0.736    0     +0.065  --            0     64.9% placed, spread    ``closure_d3.rst``
      mean (97da561)                                                                              0.176 ns, margins
                                                                                                  covered
E24s2 engine, seed 2                   final, views   +0.071    0     +0.081  --            0     65.0% placed, tree      ``closure_d3.rst``
                                                                                                  margin not covered
E25   engine, margins 0.82 ns          final, views   -0.309    0     +0.076  --            0     65.6% placed, stores'   ``closure_d3.rst``
      (37d9f14)                                                                                   gate late
E25s2 engine, seed 2                   final, views   +0.381    0     +0.077  --            0     65.0% placed, spread    ``closure_d3.rst``
                                                                                                  0.231 ns
E26   engine, gates' lead before the   final, views   +0.461    0     +0.035  --            0     64.7% placed, spread    ``closure_d3.rst``
      tree (e5f88a2)                                                                              0.149 ns, margins
                                                                                                  covered
E26s2 engine, seed 2                   final, views   +0.263    0     +0.053  --            0     64.8% placed, spread    ``closure_d3.rst``
                                                                                                  0.196 ns, margins
                                                                                                  covered
T13   top on E18, cells held at the    final, views   +0.655    0     +0.043  --            0     179 congested cells at  ``closure_d3.rst``
      engines' pins, 3 threads                                                                    global route
T14   top on E22, margins of 2.1       final, views   +0.610    0     +0.045  --            0     1,013 congested cells   ``closure_d3.rst``
T14s2 top on E22, seed 2               final, views   +0.612    0     +0.046  --            0     888 congested cells     ``closure_d3.rst``
T15   top on E22, margins 2.91, 1.43,  final, views   +0.716    0     +0.040  --            0     874 congested cells,    ``closure_d3.rst``
      1.00 ns (c6d41c1)                                                                           margins covered
T15s2 top on E22, seed 2               final, views   +0.812    0     +0.062  --            0     211 congested cells,    ``closure_d3.rst``
                                                                                                  margins covered
T16   top on E23                       final, views   +0.324    0     +0.092  --            0     views' experiment       ``closure_d3.rst``
T17   top on E26, margins 2.91, 1.43,  final, views   +0.686    0     +0.017  --            0     margins not covered     ``closure_d3.rst``
      1.00 ns
T17s2 top on E26, seed 2               final, views   +0.879    0     +0.066  --            0     261 congested cells,    ``closure_d3.rst``
                                                                                                  margins covered
T18   top on E26, margins 1.99, 1.63,  final, views   +0.893    0     +0.092  --            0     198 congested cells,    ``closure_d3.rst``
      1.55 ns (223c1ad)                                                                           synthesis margin not
                                                                                                  covered
T18s2 top on E26, seed 2               final, views   +0.862    0     +0.080  --            0     169 congested cells,    ``closure_d3.rst``
                                                                                                  margins covered
FT5   flat timing across both levels,  own check      +0.875    0     +0.071  --            --    clk spread 0.209 ns     ``closure_d3.rst``
      E22 and T15
VM7   engine views against flat        own check      --        --    --      --            --    61 checks over 5 ps,    ``closure_d3.rst``
      timing, E22 and T15                                                                         all pessimistic
VM8   engine views against flat        own check      --        --    --      --            --    40 checks over 5 ps,    ``closure_d3.rst``
      timing, E23 and T16                                                                         all pessimistic
V7    hand-off views of E22 and T15    views, read    --        --    --      --            --    15 files, no fault      ``closure_d3.rst``
      (c6d41c1)                        back
LM-D4 top's models against both levels own check      --        --    --      --            --    2.9 ps at worst         ``closure_d3.rst``
      flat, E22 and T15
FT6   flat timing across both levels,  own check      +0.910    0     +0.050  --            --    clk spread 0.182 ns     ``closure_d3.rst``
      E26 and T18
VM9   engine views against flat        own check      --        --    --      --            --    37 checks over 5 ps,    ``closure_d3.rst``
      timing, E26 and T18                                                                         all pessimistic
V8    hand-off views of E26 and T18    views, read    --        --    --      --            --    15 files, no fault      ``signoff_levels_4.rst``
      (223c1ad)                        back
LM-D5 top's models against both levels own check      --        --    --      --            --    3.3 ps at worst         ``signoff_levels_4.rst``
      flat, E26 and T18
SE5   engine of E22, whole sign-off    sign-off       +0.816    0     -1.515  --            0     slack failed (start,    ``signoff_levels_4.rst``
      with --record (c6d41c1)                                                                     rst_n)
SE6   engine of E26, whole sign-off    sign-off       +0.543    0     +0.098  --            0     103,592 placed,         ``signoff_levels_4.rst``
      with --record (223c1ad)                                                                     1,457,498 um2
ST6   top of T18, whole sign-off with  sign-off       +0.910    0     +0.053  --            0     13,014 placed, 236,540  ``signoff_levels_4.rst``
      --record (223c1ad)                                                                          um2
RE2.2 release run of the engine, clean sign-off,      +0.543    0     +0.098  --            0     103,592 placed,         ``release_r22.rst``
      clone (bc1c9b1)                  --release                                                  1,457,498 um2
RT2.2 release run of the top, clean    sign-off,      +0.910    0     +0.053  --            0     13,014 placed, 236,540  ``release_r22.rst``
      clone (bc1c9b1)                  --release                                                  um2
CI13  test command, clean clone        CI, all levels --        --    --      --            --    21 min 54 s             ``release_r22.rst``
      (6f13ed6), alone
E27   engine, DOUT registers fixed,    final, views   -1.193    --    +0.037  --            0     leads 0.921-0.968 ns,   ``closure_d4.rst``
      lead edits in pairs                                                                         gates' latency on
                                                                                                  registers
E27s2 engine, seed 2                   final, views   +0.060    --    +0.048  --            0     leads 0.920-0.972 ns    ``closure_d4.rst``
E28   engine, gates' outputs at zero   final, views   -1.002    --    +0.011  --            0     65.2% placed, zero kept ``closure_d4.rst``
      latency                                                                                     after the tree
E28s2 engine, seed 2                   final, views   -0.820    --    +0.019  --            0     65.0% placed            ``closure_d4.rst``
E29   engine, zero latency taken off   final, views   +0.661    0     +0.014  --            0     65.2% placed, margins   ``closure_d4.rst``
      after the tree                                                                              covered, window 932
E29s2 engine, seed 2                   final, views   +0.368    0     +0.091  --            0     65.0% placed, placement ``closure_d4.rst``
                                                                                                  margin not covered,
                                                                                                  window 982
E30   engine, timeslot registers held  final, views   +0.222    0     +0.003  --            0     65.3% placed, margins   ``closure_d4.rst``
      (3e7beac)                                                                                   not covered, window 913
E30s2 engine, seed 2                   final, views   +0.293    0     +0.035  --            0     65.2% placed, placement ``closure_d4.rst``
                                                                                                  margin not covered,
                                                                                                  window 923
E31s2 E30s2 with 6 threads, stopped    final          --        --    --      --            --    final DEF equal to      ``closure_d4.rst``
                                                                                                  E30s2's
T19   top on E29                       final, views   +0.759    0     +0.085  --            0     282 congested cells,    ``closure_d4.rst``
                                                                                                  margins covered, window
                                                                                                  875
T19s2 top on E29, seed 2, stopped      placement      --        --    --      --            --    stopped                 ``closure_d4.rst``
T20   top on E30 (3e7beac)             final, views   +0.621    0     +0.094  --            0     206 congested cells,    ``closure_d4.rst``
                                                                                                  synthesis margin not
                                                                                                  covered, window 885
T20s2 top on E30, seed 2               final, views   +0.705    0     +0.001  --            0     314 congested cells,    ``closure_d4.rst``
                                                                                                  synthesis margin not
                                                                                                  covered, window 872
FL1   flat block rebuilt by E30's flow final          --        --    --      --            --    final DEF S5's          ``closure_d4.rst``
                                                                                                  (0c017048)
FT7   flat timing across both levels,  own check      +0.281    0     +0.057  --            --    clk spread 0.182 ns     ``closure_d4.rst``
      E30 and T20
VM10  engine views against flat        own check      --        --    --      --            --    54 checks over 5 ps,    ``closure_d4.rst``
      timing, E30 and T20                                                                         all pessimistic
V9    hand-off views of E30 and T20    views, read    --        --    --      --            --    15 files, no fault      ``signoff_levels_5.rst``
      (3e7beac)                        back
LM-D6 top's models against both levels own check      --        --    --      --            --    2.3 ps at worst         ``signoff_levels_5.rst``
      flat, E30 and T20
SE7   engine of E30, whole sign-off    sign-off       +0.281    0     +0.096  --            0     103,904 placed,         ``signoff_levels_5.rst``
      with --record (130e16e)                                                                     1,474,178 um2
ST7   top of T20, whole sign-off with  sign-off       +0.552    0     +0.060  --            0     13,157 placed, 236,170  ``signoff_levels_5.rst``
      --record (0140a62)                                                                          um2
RE2.3 release run of the engine, clean sign-off,      +0.281    0     +0.096  --            0     103,904 placed,         ``release_r23.rst``
      clone (ad725e2)                  --release                                                  1,474,178 um2
RT2.3 release run of the top, clean    sign-off,      +0.552    0     +0.060  --            0     13,157 placed, 236,170  ``release_r23.rst``
      clone (ad725e2)                  --release                                                  um2
CI14  test command, clean clone        CI, all levels --        --    --      --            --    23 min 4 s              ``release_r23.rst``
      (70e115b), alone
C-S5  S5 rebuilt at 795700b,           own check      --        --    --      --            --    window 1,000, Metal2    ``closure_d5.rst``
      correlation                                                                                 0.939, Metal3 1.073
S6    receiver keeps taken words       sign-off       +0.849    0     +0.023  --            0     110,263 placed,         ``closure_d5.rst``
      (2ec8150, de86bff), flat, whole                                                             1,613,239 um2
      sign-off with --record (8fe426c)
C-S6  S6, correlation                  own check      --        --    --      --            --    window 1,000; Metal2    ``closure_d5.rst``
                                                                                                  0.799, Metal3 1.176
                                                                                                  (miss)
S7    S6 with the mean of S5's and     GDS            --        --    --      --            --    flow +0.91 ns; not      ``closure_d5.rst``
      S6's layer fits (6e0eece)                                                                   taken
C-S7  S7, correlation                  own check      --        --    --      --            --    window 999; Metal2      ``closure_d5.rst``
                                                                                                  0.833, Metal3 1.101
                                                                                                  (miss)
S8    S6 with S6's layer fit (8becf96) GDS            --        --    --      --            --    flow +0.93 ns; not      ``closure_d5.rst``
                                                                                                  taken
C-S8  S8, correlation                  own check      --        --    --      --            --    window 999; Metal2      ``closure_d5.rst``
                                                                                                  0.867 (miss)
T21   top of the new receiver on E30's GDS            +0.587    0     +0.018  --            --    engine leads 2.681,     ``closure_d5.rst``
      views (2ec8150)                                                                             2.656 ns (miss)
C-T21 T21, correlation                 own check      --        --    --      --            --    window 951              ``closure_d5.rst``
T22   T21's route, routed trim         GDS            +0.480    0     +0.018  --            --    final DEF 327f34f8      ``closure_d5.rst``
      lengthens the register tree
      (a2c3f50)
C-T22 T22, correlation                 own check      --        --    --      --            --    window 981              ``closure_d5.rst``
FT8   flat timing across both levels,  own check      +0.281    0     +0.014  --            --    clk spread 0.199 ns     ``closure_d5.rst``
      E30 and T22
VM11  engine views against flat        own check      --        --    --      --            --    46 checks over 5 ps,    ``closure_d5.rst``
      timing, E30 and T22                                                                         all pessimistic
V10   hand-off views of S6             views, read    --        --    --      --            --    models within 2.7 ps    ``closure_d5.rst``
                                       back
V11   hand-off views of E30 and T22    views, read    --        --    --      --            --    no fault                ``closure_d5.rst``
                                       back
LM-D7 top's models against both levels own check      --        --    --      --            --    6.2 ps at worst (miss)  ``closure_d5.rst``
      flat, E30 and T22
SE8   engine of E30, whole sign-off    sign-off       +0.281    0     +0.096  --            0     103,904 placed,         ``closure_d5.rst``
      with --record (2ec8150)                                                                     1,474,178 um2
SE9   engine of E30, files written     sign-off       +0.281    0     +0.096  --            0     103,904 placed,         ``closure_d5.rst``
      anew, whole sign-off with                                                                   1,474,178 um2
      --record (8fe426c)
ST8   top of T22, whole sign-off       stopped at LVS --        --    --      --            --    engine's GDS not the    ``closure_d5.rst``
      (8fe426c)                                                                                   one judged
ST9   top of T22, whole sign-off with  sign-off       +0.480    0     +0.018  --            0     12,893 placed, 235,662  ``closure_d5.rst``
      --record (8fe426c)                                                                          um2
CI15  test command, clean clone        CI, all levels --        --    --      --            --    44 min 3 s              ``closure_d5.rst``
      (8fe426c), beside S6 and SE9
===== ================================ ============== ========= ===== ======= ============= ===== ======================= ========================

``layout.png`` is the routed layout of S5, whose final DEF is C24's, drawn by ``make pictures`` and scaled down to 640 pixels and 256 colors with ImageMagick's ``convert -resize 640x -colors 256``.
``layout_dual.png`` and ``layout_engine.png`` are the routed top and engine of T20 and E30, the top with the engines as their abstracts, drawn from the final DEFs by the flow's picture script (``make dual-pictures``, ``make engine-pictures``) and scaled down the same way.
``layout_s6.png`` and ``layout_t22.png`` are the routed flat block of S6 and top of T22, drawn the same way (``make pictures``, ``make dual-pictures``) and scaled down the same way.
``signoff.csv`` holds the figures of the last whole runs at each level (S6 and the derivative's), written by the sign-off command with ``--record``.
