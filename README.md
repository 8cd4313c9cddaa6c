# Clinker-TIC

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as one flat hard block on IHP SG13G2.
It takes four-burst blocks of two-branch GMSK samples on a 32-bit AXI4-Stream at 104 MHz, equalizes them with an 8-state Max-Log-MAP equalizer behind a two-branch interference-rejection combiner, deinterleaves them per 3GPP TS 45.003, decodes them with a K = 5 Max-Log-MAP decoder, and repeats this up to three times with the desired signal regenerated and the combiner re-estimated by least squares between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream at 128 MHz.
The block holds one engine and 9 SRAM macros in 2.44 x 1.89 mm.

<img src="runs/layout.png" alt="Routed layout of run S4" width="400">

The sign-off command passes the block (SIGNOFF PASS in the whole run S4 and in the release run R1.1c), but the block is **not signed off**: the project's correlation check misses two of its targets, as listed in `signoff/pending` and below.

## Targets and results

Figures are from the whole sign-off run S4 (commit adaebc7, `runs/signoff_s4.rst`) unless the run column names another. Each run's record is in `runs/`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | +0.677 ns | S4 |
| front-end clock | 9.615 ns, 0.29 ns uncertainty | met (in the same slack check) | S4 |
| hold at slow and fast, both modes | 0.05 ns uncertainty | +0.089 ns (fast, shift mode) | S4 |
| block turnaround, CS-3, three passes | 8,000 cycles | 7,456 at the ports | S4 |
| port budgets | 45% on `s_axis`, 40% on `m_axis` | met (sdc and slack checks) | S4 |
| static IR drop per rail | 3% | 0.13%, fed at the block's TopMetal2 pins | S4 |
| die area | at most 4,607,700 um2 | 4,607,669 um2 (2437.92 x 1890.00 um) | S4 |
| starting utilization, aspect | 62%, 1.3:1 | 62.7% placed, 1.30 | S3 |
| placed cells | about 105,000 | 107,826 (98,092 synthesized) | S4 |
| hold buffers | under 2% of cell area | 0.09% (114 cells) | S4 |
| SRAM clock lead at slow | 0.9 to 1.0 ns | 0.916 to 0.967 ns | S4 |
| clock tree at slow, `clk` | skew 0.235 ns, insertion 3.0 ns | skew 0.159 ns, insertion 2.444 to 2.603 ns | S4 |
| per-layer R and C against extraction | within 10% | 0.961 to 1.064 | S4 |
| correlation, worst 1,000 endpoints | within 5% of the period | 985 of 1,000 within | S4 |
| stage margins cover route loss | each stage | clock tree 0.32 ns for 0.405, placement 0.42 ns for 0.546 (neither covered) | S4 |
| routed netlist equal to the RTL | proved | proved in two steps, 26 s and 5 s | S4 |
| keep-out | no cell, macro or Metal1-5 shape | none, obstructions kept in the final DEF and open in the abstract | S4, V3 |
| scan chains | every chain shifts | 16 chains (690, 691 and 243 flops) | S4 |
| Liberty models against the flat block | within 5 ps | 2.6, 1.2, 1.6 ps at slow, fast, typical | V3 |
| DRC, LVS | clean, no waiver | clean, clean | S4 |
| coverage | 90% lines and branches | 98.7%, 97.9% | S4 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | S4 |
| decoded bit errors, 150 interference-limited blocks | passes 2 and 3 below pass 1 | 277, 170, 117 | R2 |
| test command | 30 minutes | 11 minutes 31 seconds on 15 cores | R1.1c |

## Closed and open

Closed, each in its record in `runs/`:

- The routed netlist is proved equal to the RTL (R5, S2, S3, Q1). The one proof from the RTL to the routed netlist was not repeatable (204 s once, no answer within 3,600 s in another run), so the check now chains two proofs through the synthesized netlist, which took 27 s and 4 s on the S3 netlists (`runs/equiv_q1.rst`).
- The final DEF keeps the keep-out's Metal1 to Metal5 obstructions, and the abstract leaves them open for the chip's process monitor (R5, V2, S2).
- The per-layer R and C table is fitted to the sign-off's extraction and lies within 10% on every judged layer, 0.961 to 1.064 in S4 (C1 to C7, S4).
- Every scan chain is reordered end to end, the shift check traces the chains in the final netlist, and the scan-enable tree has 1,516 buffers, filled to the fanout limit (K1, K2).
- The hand-off views, the technology page (`doc/technology.rst`) and complete integration notes (`doc/integration.rst`).
- The scripts, constraints and make files have neither headers nor ruled lines; S3 built the same layout as S2 from them.
- The hand-off views and integration notes follow the S4 layout (V3).
- The SRAM clock leads are set in an ECO stage after routing (`make eco`, with its own database, stamp and log), on short nets behind a fixed landing buffer by each pin, and all twelve lie in the band (R8 to R9a, S4). The same stage sizes up the clock buffer that feeds the latest `clk` leaf, which took the register skew at slow from 0.236 to 0.159 ns (R9a).

Open, each with its figure and cause in `signoff/pending`:

- Correlation: 985 of the worst 1,000 endpoints lie within the window on S4 (991 on S3), and neither the placement margin (0.42 ns for 0.546 ns) nor the clock-tree margin (0.32 ns for 0.405 ns) covers its stage's largest loss. Traced net by net (`runs/correlation_c8.rst`), the tail's nets route at their placement span with 10% coupling: the loss comes from the built clocks' derates, which placement does not see, and from the design repair on global routes sizing down cells of paths that met. Two attempts at the repair (C9, C10) were not kept, and the stage margins were not derived again.

S4's setup slack of +0.677 ns is 0.11 ns under S3's, because the detailed route took one net of the regenerator 206 um up Metal4 (see the record of runs R9 and R9a); no end fails.

The block has one engine and 9 SRAMs, not the planned two engines and 15 SRAMs, because the first synthesis gave 177,580 cells for two (`runs/engine_count.rst`); a 576-timeslot site needs two blocks or `ENGINES = 2`.

## Release 1.1

Release 1.1 is commit db23028, the layout of run S4 (commit adaebc7) with the records of S4 and V3.
The release run R1.1c (`runs/release_r11c.rst`) ran `signoff run signoff/clinker_tic.toml --release` in a clean checkout of db23028 beside the locked limits.
Its verdict: SIGNOFF PASS, 30 checks passed (lock and record included); not applicable: frozen, rebuilt, levels, faults.
The sign-off command's release bars do not read the project's own checks, and the correlation check misses, so release 1.1 is **not signed off**.

The earlier release runs passed the sign-off command on the layout of S2 and S3: R1.0 (commit c48d99e, `runs/release_r10.rst`), R1.1 (commit 36a87d1, `runs/release_r11.rst`), whose commit failed the test command because its one equivalence proof gave no answer within 3,600 s, and R1.1b (commit 329f9ad, `runs/release_r11b.rst`), made before the ECO stage was merged.
`make signoff` and `make handoff` rebuild the release from a clean checkout.

## Building and testing

The project needs the `signoff` command, the IHP SG13G2 kit, OpenROAD-flow-scripts, KLayout and the four tools named in `tools/README.rst`, which also gives their versions and the step each one runs.

| Command | Does |
| --- | --- |
| `make ci` | the test command: model tests, generated cases, testbench with coverage and mutants, the flow to GDS, layout checks by the sign-off command, and the project's own checks (12 minutes on 15 cores) |
| `make signoff` | the flow, the own checks and the whole sign-off run (`SIGNOFF_FLAGS=--record` or `--release` to pass either on) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC per mode, with the Liberty models timed against the flat block |
| `make tech` | the technology set-up alone, for another block on this kit (`doc/technology.rst`) |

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
