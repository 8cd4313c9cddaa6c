# Clinker-TIC

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as one flat hard block on IHP SG13G2.
It takes four-burst blocks of two-branch GMSK samples on a 32-bit AXI4-Stream at 104 MHz, equalizes them with an 8-state Max-Log-MAP equalizer behind a two-branch interference-rejection combiner, deinterleaves them per 3GPP TS 45.003, decodes them with a K = 5 Max-Log-MAP decoder, and repeats this up to three times with the desired signal regenerated and the combiner re-estimated by least squares between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream at 128 MHz.
The block holds one engine and 9 SRAM macros in 2.44 x 1.89 mm.

<img src="runs/layout.png" alt="Routed layout of run S5" width="400">

The block is **signed off**: the sign-off command passes it (SIGNOFF PASS in the whole run S5 and in the release run R1.2), every one of the project's own checks passes on the same layout, and no row of `signoff/pending` concerns it.

A two-engine derivative, `clinker_tic_dual` (release 2.2), places a hardened copy of the engine twice beside all 15 SRAM macros in 3.41 x 2.63 mm, so that one block serves a 72-carrier site. The sign-off command passes both of its levels, but it is **not signed off**, because some of the project's own checks on it miss (sections "Release 2.2" and "Two-engine derivative").

## Targets and results

Figures are from the whole sign-off run S5 (commit 70642e0, `runs/signoff_s5.rst`) unless the run column names another. Each run's record is in `runs/`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | +0.761 ns | S5 |
| front-end clock | 9.615 ns, 0.29 ns uncertainty | met (in the same slack check) | S5 |
| hold at slow and fast, both modes | 0.05 ns uncertainty | +0.074 ns (fast, shift mode) | S5 |
| block turnaround, CS-3, three passes | 8,000 cycles | 7,456 at the ports | S5 |
| port budgets | 45% on `s_axis`, 40% on `m_axis` | met (sdc and slack checks) | S5 |
| static IR drop per rail | 3% | 0.18%, fed at the block's TopMetal2 pins | S5 |
| die area | at most 4,607,700 um2 | 4,607,669 um2 (2437.92 x 1890.00 um) | S5 |
| starting utilization, aspect | 62%, 1.3:1 | 64.2% placed, 1.30 | S5 |
| placed cells | about 105,000 | 111,262 (97,787 synthesized) | S5 |
| hold buffers | under 2% of cell area | 0.11% (149 cells) | S5 |
| SRAM clock lead at slow | 0.9 to 1.0 ns | 0.931 to 0.979 ns | S5 |
| clock tree at slow, `clk` | skew 0.235 ns, insertion 3.0 ns | skew 0.140 ns, insertion 2.630 to 2.769 ns | S5 |
| per-layer R and C against extraction | within 10% | 0.939 to 1.073 | S5 |
| correlation, worst 1,000 endpoints | within 5% of the period | 1,000 of 1,000 within, the farthest at 0.88 windows | S5 |
| stage margins cover route loss | each stage, `clk` and `fe_clk` | placement 0.43 ns for 0.344 (`fe_clk` 1.03 for 0.745), clock tree 0.39 ns for 0.275 (`fe_clk` 0.98 for 0.370) | S5 |
| routed netlist equal to the RTL | proved | proved in two steps, 24 s and 4 s | S5 |
| keep-out | no cell, macro or Metal1-5 shape | none, obstructions kept in the final DEF and open in the abstract | S5, V4 |
| scan chains | every chain shifts | 16 chains (690, 691 and 243 flops) | S5 |
| Liberty models against the flat block | within 5 ps | 4.0, 1.7, 2.6 ps at slow, fast, typical | V4 |
| DRC, LVS | clean, no waiver | clean, clean | S5 |
| coverage | 90% lines and branches | 98.7%, 97.9% | S5 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | S5 |
| decoded bit errors, 150 interference-limited blocks | passes 2 and 3 below pass 1 | 277, 170, 117 | R2 |
| test command | 30 minutes | 17 minutes 9 seconds on 15 cores, beside the release run (flat block alone); 21 minutes 23 seconds with the derivative's levels | R1.2, CI8 |

Against S4, the release of 1.1, S5 has 3,436 more placed cells (111,262 against 107,826) and draws 109.3 mW against 107.8 mW, mostly for the flow's transition limit of 0.75 ns (run C24).

## Flow measurements

Both flow measurements of the requirements hold on S5, whose layout is that of run C24, and on C25, the same commit drawn with the placer's second seed (`runs/correlation_c11.rst`).
Five changes took the correlation window from 985 to 1,000 of the worst 1,000 endpoints, each against a cause read on the paths:

- the design repair on global routes keeps the cells that the timing repair sized up (C11);
- the placement's timing sees the built clock tree's derates, register by register, from a fit of the tree's unshared delay against the registers' distance (C12, technology set-up);
- the repairs after placement move no cells (C16);
- scan chains are reordered by clock-tree leaf with the nearest leaf first, which removed long links on the flops' outputs (C20);
- the flow holds every net's transition to 0.75 ns, since slow edges on long wires made paths follow the wire estimate's error (C24).

The stage margins are derived from two layouts (C20, C21) as the largest loss plus the spread between them, for `clk` and `fe_clk`, and judged on two more (C24, C25).
The derates' loss itself was not reduced at its cause: the fanout limit fixes the tree's levels, and non-default clock rules did not shorten the tree (plan, clocking).
The window and the margins hold on two seeds of one commit, and the spread between runs (0.71 to 1.45 windows over C16 to C29) shows that another seed may not.

## Closed earlier

- The routed netlist is proved equal to the RTL in two proofs through the synthesized netlist (`runs/equiv_q1.rst`).
- The final DEF keeps the keep-out's Metal1 to Metal5 obstructions, and the abstract leaves them open for the chip's process monitor (R5, V2, S2).
- The SRAM clock leads are set in an ECO stage after routing (`make eco`), on short nets behind a fixed landing buffer by each pin (R8 to R9a).
- The hand-off views, the technology page (`doc/technology.rst`) and the integration notes (`doc/integration.rst`) follow the S5 layout (V4).

The block has one engine and 9 SRAMs, not the planned two engines and 15 SRAMs, because the first synthesis gave 177,580 cells for two (`runs/engine_count.rst`); a 576-timeslot site needs two blocks or `ENGINES = 2`.

## Release 1.2

Release 1.2 is commit 7b9303d, the layout of run S5 (commit 70642e0) with the records of S5 and V4.
The release run R1.2 (`runs/release_r12.rst`) ran `signoff run signoff/clinker_tic.toml --release` in a clean checkout of 7b9303d beside the locked limits.
Its verdict: SIGNOFF PASS, 30 checks passed (lock and record included); not applicable: frozen, rebuilt, levels, faults.
With every own check passing on S5 and `signoff/pending` empty, release 1.2 is **signed off**.

Release 1.1 (commit db23028, run S4, release run R1.1c) passed the sign-off command but was not signed off, because the correlation check missed. Earlier release runs: R1.0 (`runs/release_r10.rst`), R1.1 (`runs/release_r11.rst`), R1.1b (`runs/release_r11b.rst`), R1.1c (`runs/release_r11c.rst`).
`make signoff` and `make handoff` rebuild the release from a clean checkout.

## Release 2.2

Release 2.2 delivers the two-engine derivative `clinker_tic_dual` again, with the causes that set each level's stage margins fixed where they could be, both levels' margins derived again, the engine placed within its planned utilization in the frozen outline and the clock spread across both levels within its target (`runs/closure_d3.rst`).
It is commit bc1c9b1: the layouts E26 (the engine) and T18 (the top), built by the flow of commit 223c1ad, with the records of the runs that led to them, of the whole runs SE6 and ST6 (`runs/signoff_levels_4.rst`) and of the hand-off views V8.
The release runs (`runs/release_r22.rst`) ran `signoff run signoff/LEVEL.toml --release` in a clean checkout of bc1c9b1 beside the locked limits, with an empty home folder, the engine first, on layouts built in that checkout, which gave E26's and T18's final DEFs exactly.

| Level | Release run | Verdict |
| --- | --- | --- |
| `tic_engine` | RE2.2 | SIGNOFF PASS, 30 checks passed (lock, record and goals included) |
| `clinker_tic_dual` | RT2.2 | SIGNOFF PASS, 31 checks passed (lock, record, levels and goals included) |

The derivative is **not signed off**: five own checks miss and stand in `signoff/pending` (section "Open" below).
The flat block's layout did not change (its final DEF, rebuilt by this release's flow, is S5's, checksum 0c017048), so release 1.2 stands.

## Release 2.1

Release 2.1 delivers the two-engine derivative `clinker_tic_dual` again, on layouts whose engine pins are buffered on both sides, whose views and models were measured at every corner and in both modes, and whose levels each take their own stage margins (`runs/closure_d2.rst`).
It is commit d7c87ee: the layouts E18 (the engine) and T12 (the top), built by the flow of commit b385a72, with the records of the runs that led to them, of the whole runs SE4 and ST5 (`runs/signoff_levels_3.rst`) and of the hand-off views V6 (`runs/views_v6.rst`).
The release runs (`runs/release_r21.rst`) ran `signoff run signoff/LEVEL.toml --release` in a clean checkout of d7c87ee beside the locked limits, with an empty home folder, the engine first.

| Level | Release run | Verdict |
| --- | --- | --- |
| `tic_engine` | RE2.1 | SIGNOFF PASS, 30 checks passed (lock, record and goals included) |
| `clinker_tic_dual` | RT2.1 | SIGNOFF PASS, 31 checks passed (lock, record, levels and goals included) |

The derivative is **not signed off**: four own checks miss and stand in `signoff/pending` (section "Open" below).
The flat block's layout did not change (its final DEF, rebuilt by this release's flow, is S5's, checksum 0c017048, in the test command's run CI12 on a clean checkout of f454c6d), so release 1.2 stands.

## Release 2.0

Release 2.0 delivers the two-engine derivative `clinker_tic_dual` beside the flat `clinker_tic` of release 1.2.
It is commit 298333e: the layouts of closure, E12 (the engine) and T5 (the top), built by commit 20ce44d, with the records of closure, of the whole runs SE3 and ST3 and of the hand-off views V5.
The release runs (`runs/release_r20.rst`) ran `signoff run signoff/LEVEL.toml --release` in a clean checkout of 298333e beside the locked limits, with an empty home folder, the engine first; the checkout rebuilt both final DEFs exactly (checksums 64905ec9 and 8bf5b64d).

| Level | Release run | Verdict |
| --- | --- | --- |
| `tic_engine` | RE2.0 | SIGNOFF PASS, 30 checks passed (lock, record and goals included) |
| `clinker_tic_dual` | RT2.0 | SIGNOFF PASS, 31 checks passed (lock, record, levels and goals included) |

The derivative is **not signed off**: its own correlation check at both levels and the two comparisons of timing models against flat timing miss and stand in `signoff/pending` (section "Open" below).
The targets table of the derivative, with each figure's run, is in the section below.
The flat block's layout did not change, so release 1.2's layout, figures and release run R1.2 stand, and no run S6 was needed.

The two products build apart:

| Product | Build | Hand-off |
| --- | --- | --- |
| `clinker_tic`, one engine, release 1.2 | `make` (the flat flow to GDS in `build/`), `make signoff` | `make handoff` (`build/handoff/`) |
| `clinker_tic_dual`, two engines, release 2.2 | `make engine-final engine-views`, then `make dual-final dual-views` (`build/tic_engine/`, `build/clinker_tic_dual/`), `make levels-signoff` | `make handoff-dual` (`build/handoff_dual/`) |

Chip integration takes the derivative's pins, supplies, clock insertion, resets, scan chains and drop share from `doc/integration.rst` (section "Two-engine derivative").

## Two-engine derivative

`clinker_tic_dual` holds two engines and all 15 SRAM macros, so that one block serves the 576 timeslots of a 72-carrier site.
Flat, it synthesized to 190,585 cells, beyond the 150,000 that one sign-off level takes on this machine, so the engine `tic_engine` is laid out once and placed twice in the top (`doc/plan.rst`, section "Two-engine derivative").
The top keeps the flat block's clocks, modes, resets and stream ports, and has 18 scan chains: 0 to 7 through `u_engine0`, 8 to 15 through `u_engine1`, 16 and 17 through its own `clk` and `fe_clk` flops (`doc/interface.rst`).
The flat `clinker_tic` stays release 1.2, and `make` with no arguments still builds it.

<img src="runs/layout_dual.png" alt="Routed top of run T18, engines as their abstracts" width="400"> <img src="runs/layout_engine.png" alt="Routed engine of run E26" width="180">

The derivative went through a first full pass (runs H1 to H3, `runs/levels_h1.rst`, whole runs SE2 and ST2 in `runs/signoff_levels_1.rst`), through closure (runs E1 to E13 and T1 to T6, `runs/closure_d1.rst`, release 2.0), through the boundary and margin work of release 2.1 (runs E14 to E19 and T7 to T12, `runs/closure_d2.rst`) and through the margins' causes of release 2.2 (runs E20 to E26 and T13 to T18, `runs/closure_d3.rst`).
The layouts of release 2.2 are E26 and T18, built by the flow of commit 223c1ad, and the whole runs SE6 and ST6 judge them (`runs/signoff_levels_4.rst`).
Both whole runs give SIGNOFF PASS: the engine's SE6 with 29 checks passed and the top's ST6 with 30, `levels` and the die-area goals included.
The top's Liberty models agree with both levels timed flat within 5 ps at every port (LM-D5), and the clock spread across both levels is 0.182 ns against 0.235 ns (FT6).
Five own checks miss and stand in `signoff/pending` (below), so the derivative is **not signed off**.

### Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| `clk` setup at slow, 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | engine +0.543 ns; top +0.910 ns with the engines by their views; flat across the levels +0.910 ns | SE6, ST6, FT6 |
| `fe_clk` setup at slow | 9.615 ns, 0.29 ns uncertainty | met at the top | ST6 |
| hold at slow and fast, both modes | 0.05 ns | engine +0.098 ns; top +0.053 ns; flat across the levels +0.050 ns (fast, shift) | SE6, ST6, FT6 |
| clock spread over every `clk` register of both levels | 0.235 ns | 0.182 ns, from 3.261 to 3.442 ns at slow (each engine 0.158 ns, the top 0.107 ns) | FT6 |
| register clock pins at typical | 150 ps | engine 54 ps at worst | SE6 |
| port budgets | 45% on `s_axis`, 40% on `m_axis`; engine 40% inside, `start` and `rst_n` 71% inside (the top 60% from the engine's clock pin less its 2.4 ns insertion); scan ports in the shift mode only | met (sdc and slack checks) | SE6, ST6 |
| static IR drop | 3%, shared 2% in the engine and 1% at the top | engine 0.118%, top 0.156%, together 0.274% (`make levels-ir`) | SE6, ST6 |
| power on the two-engine workload, typical | -- | engine 86.5 mW; the whole top 189.6 mW | SE6, ST6 |
| hold buffers | under 2% of cell area at each level | engine 0.79%, top 0.40% | E26, T18 |
| SRAM clock leads at slow | 0.9 to 1.0 ns, all 15 | **engine 0.847 to 0.967 ns**, `u_sample0` and `u_sample1` short (listed); top 0.923 to 0.957 ns | E26, T18 |
| engine clock pins at the top | the engine's insertion (2.501 ns) within 0.1 ns | 2.498 and 2.503 ns | T18 |
| engine's placed utilization | 62% +-4% in the frozen outline | 64.7% | E26 |
| SRAM DOUT registers | within 50 um of their pins | **one at 95 um** in the engine (listed); the top passes | E26, T18 |
| keep-out | clean | no cell, macro or Metal1-5 shape; obstructions to the die's corner | ST6, V8 |
| DRC, LVS | clean, no waiver | clean at both levels, the top's GDS with the engine's merged in | SE6, ST6 |
| coverage | 90% lines and branches | engine 99.1% and 98.7%, top 98.8% and 97.9% | SE6, ST6 |
| mutants | the command's bars | engine 27 of 30 and 16 of 20, top 26 of 30 and 16 of 20 | SE6, ST6 |
| `bench_block_cycles`, largest over both engines | 8,000 | 7,456 (both engines), which gives 2 x 128 MHz / 7,456 = 34,300 blocks a second against the 28,800 that 576 timeslots need | SE6, ST6 |
| die area | 3,559,300 um2 (engine), 8,994,100 um2 (top) | 3,559,272 and 8,994,097 um2 | SE6, ST6 |
| correlation window, each level | within 5% of the period | **engine 961 and 959, top 933 and 914** of the worst 1,000 (listed) | C-E26, C-E26s2, C-T18, C-T18s2 |
| stage margins, each level | cover the route loss | engine 0.82 ns at every stage, covered on E25 to E26s2; top 1.99, 1.63 and 1.55 ns on `clk` and 0.71 ns on `fe_clk`, covered on T18s2 and at T18's placement and tree, **not at T18's synthesis** (2.125 ns, listed) | C-E25 to C-E26s2, C-T18, C-T18s2 |
| engine views against flat timing | within 5 ps at every engine pin, 12 sessions | **37 checks over 5 ps**, all with the views the more pessimistic, up to 30.5 ps (listed) | VM9 |
| the top's Liberty models against both levels flat | within 5 ps at every port | every port within 3.3 ps at every corner | LM-D5 |
| scan chains | every chain shifts | 18 chains, shifted through the flat netlist of both levels, on the engine the top recorded | E26, T18 |
| scan ports in the functional mode | no functional path from `scan_in` | proved on the layout's netlists (`make scan-functional-dual`) | E26, T18 |
| each level's netlist equal to its RTL | proved, with a self-test that finds a broken gate | both levels | E26, T18 |
| flat block | unchanged | the final DEF rebuilt by the present flow is S5's (checksum 0c017048) | CI13 |

### RTL freeze

The derivative's RTL is frozen at commit f67c9e5: the engine takes `engine_id` as an input and declares its eight scan ports, and `clinker_tic_dual` connects the flat block's units with two engines.
Both levels have been through a full pass and through closure on it, and no RTL changed after it.
The outlines, derived in `doc/plan.rst` (section "Two-engine derivative", Outlines), are die-area goals of the locked limits:

| Level | Outline | Area |
| --- | --- | --- |
| `tic_engine` | 1666.56 x 2135.70 um | 3,559,272 um2 |
| `clinker_tic_dual` | 3413.76 x 2634.66 um | 8,994,097 um2 |

### Open

`signoff/pending` lists each miss with its figure and cause:

- the correlation window at both levels (after three attempts, `runs/closure_d1.rst`): 959 and 961 of the worst 1,000 engine endpoints and 914 and 933 of the top's lie in the window; the engine's own stage margins cover its losses, and the top's cover them but for T18's synthesis stage, whose loss (2.125 ns) exceeds the table's 1.99 ns (`runs/closure_d3.rst`);
- the engine's timing views against flat timing (VM9): 37 checks differ by over 5 ps, all with the views the more pessimistic, up to 30.5 ps, where the model's tables have coarse points in the clock pin's slew and the pin's load (after three attempts; the last untried cure, smaller output buffers, was run and not taken);
- the engine's placement check (E26): its utilization is 64.7%, within the plan, but one SRAM DOUT register stands 95 um from its pin, moved by the placement's timing repair;
- the engine's SRAM clock leads (E26): `u_sample0` and `u_sample1` lead the registers by 0.873 and 0.847 ns against 0.9 to 1.0 ns, since the ECO's skew sizing brought the registers earlier after the leads were set.

Weaknesses seen and not listed as misses: the engine's placement and tree margins are set by the fan-out of `load_valid`, `slot_free` and `ob_ack`, whose worst paths also set the engine's sign-off setup slack (SE6); the band's global-route congestion fell on the release's tops but rose on three tops built on E22's views, and its tightest area stays over 100%; the engine's register spread varies from 0.149 to 0.231 ns over the release's flow and seeds (E24 to E26s2), so the 0.235 ns target across both levels holds with little room on some seeds; the top's synthesis loss moves by up to 0.5 ns between layouts.

The test command builds all three levels and passed on a clean checkout of 6f13ed6 with an empty home folder in 21 minutes 54 seconds on 15 cores with nothing else running (run CI13, `runs/release_r22.rst`), within the aim of about 30 minutes; it rebuilt the final DEFs of S5, E26 and T18 exactly.
The band over the engines is 450 um high, not the planned 350 um, because the first top overflowed at global routing under the landing stores (run H1); the engine's outline was derived again so that the top stays at 1.3:1.

## Building and testing

The project needs the `signoff` command, the IHP SG13G2 kit, OpenROAD-flow-scripts, KLayout and the four tools named in `tools/README.rst`, which also gives their versions and the step each one runs.

| Command | Does |
| --- | --- |
| `make ci` | the test command: model tests, generated cases, testbench with coverage and mutants at every level, the flow to GDS at every level (the flat block and the engine side by side, then the top), the command's early and layout checks, and the project's own checks |
| `make signoff` | every level's flow, the own checks and a whole sign-off run at each level, the flat block, the engine and the top (`SIGNOFF_FLAGS=--record` or `--release` to pass either on) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC per mode, with the Liberty models timed against the flat block |
| `make handoff-dual` | the derivative's hand-off views in `build/handoff_dual/`: the top's GDS with the engines merged in, abstract LEF, Liberty and SPEF at each corner, the netlists of the top and the engine with the engine's SPEF, SDC per mode, read back by the router and its timer (`make liberty-match-dual` times the top's models against both levels flat) |
| `make tech` | the technology set-up alone, for another block on this kit (`doc/technology.rst`) |
| `make engine-STAGE`, `make dual-STAGE` | a stage of the derivative's engine or top (`final`, `views`, `pictures` and the rest of `flow/flow.mk`), each in a build folder of its own |
| `make flat-timing`, `make views-match`, `make check-place-levels`, `make scan-shift-dual`, `make equiv-levels`, `make levels-hold-buffers` | the derivative's own checks across its levels |
| `make correlation LEVEL=tic_engine FLOW_BUILD=build/tic_engine` | the correlation check at one level of the derivative (likewise `clinker_tic_dual` with its folder) |

`build/` may be a link to a scratch folder; every result is rebuilt from the committed files.

## Contents

| Folder | Holds |
| --- | --- |
| `doc/` | the plan (specification, floorplan, clocking, margins), the interface, the design review, integration notes, the technology set-up, the model and the verification |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model, its stimulus generator and tests |
| `tb/`, `tests/cases/` | the top-level testbench and the cases the model generates |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | technology set-up, floorplan, power grid, scan, clock tree, routing and view scripts |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, the layout picture and report excerpts |
