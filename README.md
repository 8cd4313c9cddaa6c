# Clinker-TIC

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as one flat hard block on IHP SG13G2.
It takes four-burst blocks of two-branch GMSK samples on a 32-bit AXI4-Stream at 104 MHz, equalizes them with an 8-state Max-Log-MAP equalizer behind a two-branch interference-rejection combiner, deinterleaves them per 3GPP TS 45.003, decodes them with a K = 5 Max-Log-MAP decoder, and repeats this up to three times with the desired signal regenerated and the combiner re-estimated by least squares between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream at 128 MHz.
The block holds one engine and 9 SRAM macros in 2.44 x 1.89 mm.

![Routed layout](runs/layout.png)

The sign-off command passes the block (SIGNOFF PASS in run S1), but the block is **not signed off**: three of the project's own checks miss their targets, as listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, extracted | 7.8125 ns, 0.235 ns uncertainty | +0.235 ns | S1 |
| front-end clock | 9.615 ns, 0.29 ns uncertainty | met (in the same slack check) | S1 |
| hold at slow and fast, both modes | 0.05 ns uncertainty | +0.070 ns (shift, fast) | S1 |
| block turnaround, CS-3, three passes | 8,000 cycles | 7,456 at the ports, 7,678 in the engine | S1, R3 |
| port budgets | 45% on `s_axis`, 40% on `m_axis` | met (sdc and slack checks) | S1 |
| static IR drop per rail | 3% | 0.13%, fed at the block's TopMetal2 pins | S1 |
| hold buffers | under 2% of cell area | 0.18% (257 cells) | S1 |
| starting utilization, aspect | 62%, 1.3:1 | 63.2%, 1.30 | S1 |
| SRAM clock lead at slow | 0.9 to 1.0 ns | 0.935 to 1.014 ns (one pin over) | S1 |
| correlation, worst 1,000 endpoints | within 5% of the period | 267 of 1,000 within | S1 |
| stage margins cover route loss | each stage | not covered at placement and clock tree | S1 |
| placed cells | about 105,000 | 108,736 (97,910 synthesized) | S1, R1 |
| DRC, LVS | clean, no waiver | clean, clean | S1 |
| coverage | 90% lines and branches | 98.7%, 97.9% | S1 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | S1 |
| decoded bit errors, 150 interference-limited blocks | passes 2 and 3 below pass 1 | 277, 170, 117 | R2 |

Run S1 is the whole sign-off of the layout of commit ad77852 from a clean checkout; its record and R0 to R4 are in `runs/`.

## Status

The RTL is frozen (see the plan), and the outline is fixed at 2397.6 x 1844.6 um of core.
Open items, each with its figure in `signoff/pending`:

- The flow measurements: placement slack of 267 of the worst 1,000 endpoints lies within 5% of the period of extracted route slack, the placement and clock-tree margins do not cover their stages' route loss, and extraction gives 11 to 22% more capacitance than the per-layer table.
- The equivalence checker gives no answer on the routed netlist (the placed netlist is proved equal, and the sign-off command's own equivalence and RTL checks pass on the routed one).
- The final DEF does not carry the keep-out's Metal1 to Metal5 blockage (no wire lies there), and one SRAM clock pin leads by 1.014 ns against 1.0.
- The locked planned size of 210,000 cells is twice the requirements' 105,000; the design is held to the requirements.
- The scan reorder by clock-tree leaf stops at hold delay cells, so chain 12 is reordered over 66 of its 691 flops.
- The block has one engine and 9 SRAMs, not the planned two engines and 15 SRAMs, because the first synthesis gave 177,580 cells for two (`runs/engine_count.rst`).

## Building and testing

The project needs the `signoff` command, the IHP SG13G2 kit, OpenROAD-flow-scripts, KLayout and the four tools named in `tools/README.rst`, which also gives their versions and the step each one runs.

| Command | Does |
| --- | --- |
| `make ci` | the test command: model tests, generated cases, testbench with coverage and mutants, the flow to GDS, layout checks by the sign-off command, and the project's own checks |
| `make final views` | RTL to GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) under `build/` |
| `make signoff` | the flow, the own checks and the whole sign-off run |

`build/` may be a link to a scratch folder; every result is rebuilt from the committed files.

## Contents

| Folder | Holds |
| --- | --- |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, integration notes, the model and the verification |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model, its stimulus generator and tests |
| `tb/`, `tests/cases/` | the top-level testbench and the cases the model generates |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | technology set-up, floorplan, power grid, scan, clock tree, routing and view scripts |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, the layout picture and report excerpts |
