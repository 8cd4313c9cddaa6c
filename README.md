# Clinker-TIC

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as a hard block on IHP SG13G2.
It takes four-burst blocks of two-branch GMSK samples on a 32-bit AXI4-Stream at 104 MHz, equalizes them with an 8-state Max-Log-MAP equalizer behind a two-branch interference-rejection combiner, deinterleaves them per 3GPP TS 45.003, decodes them with a K = 5 Max-Log-MAP decoder, and repeats this up to three times with the desired signal regenerated and the combiner re-estimated by least squares between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream at 128 MHz.

Two products are built from this repository:

- `clinker_tic`, one flat block with one engine and 9 SRAM macros in 2.44 x 1.89 mm;
- `clinker_tic_dual`, with all 15 SRAM macros and the engine `tic_engine` laid out once and placed twice, in 3.41 x 2.63 mm, so that one block serves the 576 timeslots of a 72-carrier site.

<img src="runs/layout.png" alt="Routed layout of run S5" width="320">

| Product | Current release | Commit | Layouts | Signed off |
| --- | --- | --- | --- | --- |
| `clinker_tic` | 1.2 | 7b9303d | S5 | **yes**: SIGNOFF PASS in the whole run S5 and the release run R1.2, and every own check passes on S5 |
| `clinker_tic_dual` | 2.3 | ad725e2 | E30 (engine), T20 (top) | **no**: SIGNOFF PASS in the whole runs SE7 and ST7 and the release runs RE2.3 and RT2.3 (`runs/release_r23.rst`), but two of the project's own checks miss (section "Open") |

The release history, with each release's commit, layouts, release runs and verdicts, is in `doc/releases.rst`; each run's record is in `runs/`, and `runs/runs.rst` lists them all.

## `clinker_tic`, release 1.2

Figures are from the whole sign-off run S5 (commit 70642e0, `runs/signoff_s5.rst`) unless the run column names another.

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

## `clinker_tic_dual`, release 2.3

Figures are from the whole sign-off runs SE7 (engine, layout E30, commit 130e16e) and ST7 (top, layout T20, with the engines as E30's views, commit 0140a62), both in `runs/signoff_levels_5.rst`, unless the run column names another; E30s2 is the engine's second seed, and the records of E30 and T20 are in `runs/closure_d4.rst`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| `clk` setup at slow, 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | engine +0.281 ns; top +0.552 ns with the engines by their views; flat across the levels +0.281 ns | SE7, ST7, FT7 |
| `fe_clk` setup at slow | 9.615 ns, 0.29 ns uncertainty | met at the top | ST7 |
| hold at slow and fast, both modes | 0.05 ns | engine +0.096 ns; top +0.060 ns; flat across the levels +0.057 ns (fast, shift) | SE7, ST7, FT7 |
| clock spread over every `clk` register of both levels | 0.235 ns | 0.182 ns, from 3.501 to 3.683 ns at slow (each engine 0.174 ns, the top 0.118 ns) | FT7 |
| register clock pins at typical | 150 ps | engine 65 ps at worst | SE7 |
| port budgets | 45% on `s_axis`, 40% on `m_axis`; engine 40% inside, `start` and `rst_n` 71% inside (the top 60% from the engine's clock pin less its 2.4 ns insertion); engine 50% inside in the shift mode | met (sdc and slack checks) | SE7, ST7 |
| static IR drop | 3%, shared 2% in the engine and 1% at the top | engine 0.141%, top 0.137%, together 0.277% (`make levels-ir`) | SE7, ST7 |
| power on the two-engine workload, typical | -- | engine 86.7 mW; the whole top 190.2 mW | SE7, ST7 |
| hold buffers | under 2% of cell area at each level | engine 0.73%, top 0.40% | E30, T20 |
| SRAM clock leads at slow | 0.9 to 1.0 ns, all 15 | engine 0.933 to 0.970 ns (E30s2 0.929 to 0.971 ns); top 0.935 to 0.955 ns | E30, E30s2, T20 |
| engine clock pins at the top | the engine's insertion (2.793 ns) within 0.1 ns | 2.770 and 2.807 ns | T20 |
| engine's placed utilization | 62% +-4% in the frozen outline | 65.3% | E30 |
| SRAM DOUT registers | within 50 um of their pins | all: the farthest 24.8 um in the engine (E30s2 34.4 um); the top passes | E30, E30s2, T20 |
| keep-out | clean | no cell, macro or Metal1-5 shape; obstructions to the die's corner | ST7, V9 |
| DRC, LVS | clean, no waiver | clean at both levels, the top's GDS with the engine's merged in | SE7, ST7 |
| coverage | 90% lines and branches | engine 99.1% and 98.7%, top 98.8% and 97.9% | SE7, ST7 |
| mutants | the command's bars | engine 27 of 30 and 16 of 20, top 26 of 30 and 16 of 20 | SE7, ST7 |
| `bench_block_cycles`, largest over both engines | 8,000 | 7,456 (both engines), which gives 2 x 128 MHz / 7,456 = 34,300 blocks a second against the 28,800 that 576 timeslots need | SE7, ST7 |
| die area | 3,559,300 um2 (engine), 8,994,100 um2 (top) | 3,559,272 and 8,994,097 um2 | SE7, ST7 |
| correlation window, each level | within 5% of the period | **engine 913 and 923, top 885 and 872** of the worst 1,000 (listed) | C-E30, C-E30s2, C-T20, C-T20s2 |
| stage margins, each level | cover the route loss | **engine 0.82 ns not covered on E30 (placement 1.140, tree 1.079 ns) nor at E30s2's placement (0.832 ns); top 1.99, 1.63 and 1.55 ns on `clk` and 0.71 ns on `fe_clk`, covered but for the synthesis stage (2.175 and 2.122 ns)** (listed) | C-E30, C-E30s2, C-T20, C-T20s2 |
| engine views against flat timing | within 5 ps at every engine pin, 12 sessions | **54 checks over 5 ps**, all with the views the more pessimistic, up to 24.0 ps (listed) | VM10 |
| the top's Liberty models against both levels flat | within 5 ps at every port | every port within 2.3 ps at every corner | LM-D6 |
| scan chains | every chain shifts | 18 chains, shifted through the flat netlist of both levels | E30, T20 |
| scan ports in the functional mode | no functional path from `scan_in` | proved on the layout's netlists (`make scan-functional-dual`) | E30, T20 |
| each level's netlist equal to its RTL | proved, with a self-test that finds a broken gate | both levels | E30, T20 |
| flat block | unchanged | the final DEF rebuilt by the present flow is S5's (checksum 0c017048) | FL1, CI14 |

The derivative's RTL is frozen at commit f67c9e5, and its outlines are the locked die-area goals: the engine 1666.56 x 2135.70 um, the top 3413.76 x 2634.66 um.

## Open

`signoff/pending` lists each miss of the derivative with its figure and cause; each has had three attempts:

- the correlation at both levels: 913 and 923 of the worst 1,000 engine endpoints lie in the window on E30 and E30s2, and 885 and 872 of the top's on T20 and T20s2; the engine's stage margins of release 2.2 do not cover E30 (a net routed round `u_sample1`'s west end) or E30s2 (the fan-out of `load_valid`), and the top's do not cover its synthesis stage (2.175 ns against 1.99 ns);
- the engine's timing views against flat timing (VM10): 54 checks differ by over 5 ps, all with the views the more pessimistic, up to 24.0 ps, where the models' tables have coarse points in the clock pin's slew and the pin's load.

No row concerns the flat block. The weaknesses seen and not listed as misses are in `doc/releases.rst`, release 2.3.

## Building and testing

The project needs the `signoff` command, the IHP SG13G2 kit, OpenROAD-flow-scripts, KLayout and the four tools named in `tools/README.rst`, which also gives their versions and the step each one runs.
`build/` may be a link to a scratch folder; every result is rebuilt from the committed files.

| Product | Build | Sign-off | Hand-off |
| --- | --- | --- | --- |
| `clinker_tic` | `make` (the flat flow to GDS in `build/`) | `make signoff` (with the derivative's levels after it) | `make handoff` (`build/handoff/`: GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC per mode, the models timed against the flat block) |
| `clinker_tic_dual` | `make engine-final engine-views dual-final dual-views` (`build/tic_engine/`, `build/clinker_tic_dual/`) | `make levels-signoff` (own checks, then the engine's and the top's whole runs) | `make handoff-dual` (`build/handoff_dual/`: the top's GDS with the engines merged in, abstract LEF, Liberty and SPEF at each corner, both netlists with the engine's SPEF, SDC per mode, read back, the top's models timed against both levels flat) |

Chip integration takes each product's pins, supplies, clock insertion, resets, scan chains and drop share from `doc/integration.rst`; the plan, interface, design review, technology set-up, model and verification are in `doc/`.

The test command is `make ci` (run by `.ci/run`): model tests, generated cases, the testbench with coverage and mutants at every level, the flow to GDS at every level, the sign-off command's early and layout checks, and the project's own checks.
CI14 ran it on a clean clone of 70e115b (release 2.3 with its release runs recorded) with an empty home folder and passed in 23 minutes 4 seconds on 15 cores with nothing else running, within the aim of about 30 minutes; it rebuilt the final DEFs of S5, E30 and T20 exactly (`runs/release_r23.rst`).
