# Clinker-TIC

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as a hard block on IHP SG13G2.
It takes four-burst blocks of two-branch GMSK samples on a 32-bit AXI4-Stream at 104 MHz, equalizes them with an 8-state Max-Log-MAP equalizer behind a two-branch interference-rejection combiner, deinterleaves them per 3GPP TS 45.003, decodes them with a K = 5 Max-Log-MAP decoder, and repeats this up to three times with the desired signal regenerated and the combiner re-estimated by least squares between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream at 128 MHz.

Two products are built from this repository:

- `clinker_tic`, one flat block with one engine and 9 SRAM macros in 2.44 x 1.89 mm;
- `clinker_tic_dual`, with all 15 SRAM macros and the engine `tic_engine` laid out once and placed twice, in 3.41 x 2.63 mm, so that one block serves the 576 timeslots of a 72-carrier site.

<img src="runs/layout_s6.png" alt="Routed layout of run S6" width="320">

| Product | Current release | Commit | Layouts | Signed off |
| --- | --- | --- | --- | --- |
| `clinker_tic` | 1.3 | 8fe426c | S6 | **no**: SIGNOFF PASS in the whole run S6 (29 checks), but the project's own correlation check misses on the per-layer wire table (section "Open") |
| `clinker_tic_dual` | 2.4 | 8fe426c | E30 (engine), T22 (top) | **no**: SIGNOFF PASS in the whole runs SE9 (engine, 29 checks) and ST9 (top, 30 checks, levels and goals included), but four of the project's own checks miss (section "Open") |

At a front-end reset both products keep every word the receiver took before `s_axis_tready` fell, and end the packet it cuts at the last slot written (interface, section "Resets").
The release history, with each release's commit, layouts, release runs and verdicts, is in `doc/releases.rst`; each run's record is in `runs/`, and `runs/runs.rst` lists them all.

## `clinker_tic`, release 1.3

Figures are from the whole sign-off run S6 (layout S6, built at commit 2ec8150 and again at de86bff, `runs/closure_d5.rst`) unless the run column names another.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | +0.849 ns | S6 |
| front-end clock | 9.615 ns, 0.29 ns uncertainty | met (in the same slack check) | S6 |
| hold at slow and fast, both modes | 0.05 ns uncertainty | +0.023 ns (fast, shift mode, `fe_rst_n` into its synchronizer) | S6 |
| block turnaround, CS-3, three passes | 8,000 cycles | 7,456 at the ports in the sustained workload; 7,699 for a block sent at stream rate to an idle engine | S6 |
| port budgets | 45% on `s_axis`, 40% on `m_axis` | met (sdc and slack checks) | S6 |
| static IR drop per rail | 3% | 0.17% (2.0 mV), fed at the block's TopMetal2 pins | S6 |
| die area | at most 4,607,700 um2 | 4,607,669 um2 (2437.92 x 1890.00 um) | S6 |
| starting utilization, aspect | 62%, 1.3:1 | 64.0% placed, 1.30 | S6 |
| placed cells | about 105,000 | 110,263 (97,720 synthesized) | S6 |
| hold buffers | under 2% of cell area | 0.10% (151 cells) | S6 |
| SRAM clock lead at slow | 0.9 to 1.0 ns | 0.916 to 0.983 ns | S6 |
| clock tree at slow, `clk` | skew 0.235 ns, insertion 3.0 ns | skew 0.129 ns, insertion 2.431 to 2.560 ns | S6 |
| per-layer R and C against extraction | within 10% | **0.799 on Metal2 and 1.176 on Metal3** (listed) | C-S6 |
| correlation, worst 1,000 endpoints | within 5% of the period | 1,000 of 1,000 within, the farthest at 0.85 windows | C-S6 |
| stage margins cover route loss | each stage, `clk` and `fe_clk` | placement 0.43 ns for 0.332 (`fe_clk` 1.03 for 0.741), clock tree 0.39 ns for 0.297 (`fe_clk` 0.98 for 0.350) | C-S6 |
| routed netlist equal to the RTL | proved | proved in two steps, 64 s and 5 s on one thread | S6 |
| keep-out | no cell, macro or Metal1-5 shape | none, obstructions kept in the final DEF and open in the abstract | S6, V10 |
| scan chains | every chain shifts | 16 chains: 15 of 690 or 691 flops on `clk`, one of 246 on `fe_clk`; 10,608 flops | S6 |
| Liberty models against the flat block | within 5 ps | 2.1, 1.5, 2.7 ps at slow, fast, typical | V10 |
| DRC, LVS | clean, no waiver | clean, clean | S6 |
| coverage | 90% lines and branches | 98.7%, 98.0% | S6 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | S6 |
| decoded bit errors, 150 interference-limited blocks | passes 2 and 3 below pass 1 | 277, 170, 117 | R2 |
| test command | 30 minutes | 44 minutes 3 seconds on 15 cores beside two whole sign-off runs (23 minutes 4 seconds alone in CI14, at 70e115b) with the derivative's levels | CI15, CI14 |

## `clinker_tic_dual`, release 2.4

Figures are from the whole sign-off runs SE9 (engine, layout E30) and ST9 (top, layout T22, with the engines as E30's views), in `runs/closure_d5.rst`, unless the run column names another; E30s2 is the engine's second seed, recorded with E30 in `runs/closure_d4.rst`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| `clk` setup at slow, 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | engine +0.281 ns; top +0.480 ns with the engines by their views; flat across the levels +0.281 ns | SE9, ST9, FT8 |
| `fe_clk` setup at slow | 9.615 ns, 0.29 ns uncertainty | met at the top | ST9 |
| hold at slow and fast, both modes | 0.05 ns | engine +0.096 ns; top +0.018 ns (fast, shift mode, `fe_rst_n` into its synchronizer); flat across the levels +0.014 ns (fast, shift) | SE9, ST9, FT8 |
| clock spread over every `clk` register of both levels | 0.235 ns | 0.199 ns, from 3.411 to 3.611 ns at slow (each engine 0.174 ns, the top 0.097 ns) | FT8 |
| register clock pins at typical | 150 ps | engine 65 ps at worst | SE9 |
| port budgets | 45% on `s_axis`, 40% on `m_axis`; engine 40% inside, `start` and `rst_n` 71% inside (the top 60% from the engine's clock pin less its 2.4 ns insertion); engine 50% inside in the shift mode | met (sdc and slack checks) | SE9, ST9 |
| static IR drop | 3%, shared 2% in the engine and 1% at the top | engine 0.141%, top 0.167%, together 0.308% (`make levels-ir`) | SE9, ST9 |
| power on the two-engine workload, typical | -- | engine 86.7 mW; the whole top 190.2 mW | SE9, ST9 |
| SRAM clock leads at slow | 0.9 to 1.0 ns, all 15 | engine 0.933 to 0.970 ns (E30s2 0.929 to 0.971 ns); top 0.934 to 0.949 ns | E30, E30s2, T22 |
| engine clock pins at the top | the engine's insertion (2.793 ns) within 0.1 ns | 2.791 and 2.765 ns | T22 |
| SRAM DOUT registers | within 50 um of their pins | all: the farthest 24.8 um in the engine (E30s2 34.4 um); the top passes | E30, E30s2, T22 |
| DRC, LVS | clean, no waiver | clean at both levels, the top's GDS with the engine's merged in | SE9, ST9 |
| coverage | 90% lines and branches | engine 99.1% and 98.7%, top 98.8% and 98.1% | SE9, ST9 |
| mutants | the command's bars | engine 27 of 30 and 16 of 20, top 26 of 30 and 16 of 20 | SE9, ST9 |
| `bench_block_cycles`, largest over both engines | 8,000 | 7,456 (both engines) in the sustained workload, 2 x 128 MHz / 7,456 = 34,300 blocks a second against the 28,800 that 576 timeslots need; 7,699 for a block sent at stream rate to an idle engine | SE9, ST9 |
| die area | 3,559,300 um2 (engine), 8,994,100 um2 (top) | 3,559,272 and 8,994,097 um2 | SE9, ST9 |
| correlation window, each level | within 5% of the period | **engine 913 (E30) and 923 (E30s2), top 981** of the worst 1,000 (listed) | C-E30, C-E30s2, C-T22 |
| stage margins, each level | cover the route loss | **engine 0.82 ns not covered on E30 (placement 1.140, tree 1.079 ns) nor at E30s2's placement (0.832 ns); top covered but for the synthesis stage (2.213 ns against 1.99)** (listed) | C-E30, C-E30s2, C-T22 |
| engine views against flat timing | within 5 ps at every engine pin | **46 checks over 5 ps**, all with the views the more pessimistic, up to 23.9 ps (listed) | VM11 |
| the top's Liberty models against both levels flat | within 5 ps at every port | **one port at 6.2 ps** at slow (`m_axis_tdata[3]`, the model the more pessimistic), the rest within 4.5 ps (listed) | LM-D7 |
| scan chains | every chain shifts | 18 chains, shifted through the flat netlist of both levels | E30, T22 |
| each level's netlist equal to its RTL | proved, with a self-test that finds a broken gate | both levels | E30, T22 |

The engine's RTL has not changed since commit f67c9e5; the top's receiver changed at commit 2ec8150. The outlines are the locked die-area goals: the engine 1666.56 x 2135.70 um, the top 3413.76 x 2634.66 um.

## Open

`signoff/pending` lists each miss with its figure, its cause and its attempts:

- the flat block's correlation: on S6 the per-layer fit of the wire table reads 0.799 of its capacitance on Metal2 and 1.176 on Metal3, over the 10% bar, with the window and the stage margins met; two more tables were tried (S7, S8) and missed too, since the joint fit moves Metal2 by more than the bar from one layout to the next;
- the derivative's correlation at both levels: 913 and 923 of the worst 1,000 engine endpoints lie in the window on E30 and E30s2, and 981 of the top's on T22; the engine's stage margins of release 2.2 do not cover E30 (a net routed round `u_sample1`'s west end) or E30s2 (the fan-out of `load_valid`), and the top's do not cover its synthesis stage (2.213 ns against 1.99 ns);
- the engine's timing views against flat timing (VM11): 46 checks differ by over 5 ps, all with the views the more pessimistic, up to 23.9 ps, where the models' tables have coarse points in the clock pin's slew and the pin's load;
- the top's models against both levels flat (LM-D7): `m_axis_tdata[3]` is 6.2 ps more pessimistic in the model at slow, one attempt.

The weaknesses seen and not listed as misses are in `doc/releases.rst`, releases 1.3 and 2.4.

## Building and testing

The project needs the `signoff` command, the IHP SG13G2 kit, OpenROAD-flow-scripts, KLayout and the four tools named in `tools/README.rst`, which also gives their versions and the step each one runs.
`build/` may be a link to a scratch folder; every result is rebuilt from the committed files.

| Product | Build | Sign-off | Hand-off |
| --- | --- | --- | --- |
| `clinker_tic` | `make` (the flat flow to GDS in `build/`) | `make signoff` (with the derivative's levels after it) | `make handoff` (`build/handoff/`: GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC per mode, the models timed against the flat block) |
| `clinker_tic_dual` | `make engine-final engine-views dual-final dual-views` (`build/tic_engine/`, `build/clinker_tic_dual/`) | `make levels-signoff` (own checks, then the engine's and the top's whole runs) | `make handoff-dual` (`build/handoff_dual/`: the top's GDS with the engines merged in, abstract LEF, Liberty and SPEF at each corner, both netlists with the engine's SPEF, SDC per mode, read back, the top's models timed against both levels flat) |

Chip integration takes each product's pins, supplies, clock insertion, resets, scan chains and drop share from `doc/integration.rst`; the plan, interface, design review, technology set-up, model and verification are in `doc/`.

The test command is `make ci` (run by `.ci/run`): model tests, generated cases, the testbench with coverage and mutants at every level, the flow to GDS at every level, the sign-off command's early and layout checks, and the project's own checks, each level's correlation among them.
CI15 ran it on a clean clone of 8fe426c with an empty home folder and passed in 44 minutes 3 seconds on 15 cores, while the whole sign-off runs S6 and SE9 shared the machine, so over the aim of about 30 minutes (CI14 took 23 minutes 4 seconds with the machine to itself); it rebuilt the final DEFs of S6, E30 and T22 exactly (`runs/closure_d5.rst`).
