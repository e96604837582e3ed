# Peipus-SE

Peipus-SE (`peipus_se`) is the squeeze-excitation block engine of a phone NPU core.
It runs one INT8 inverted-residual block with squeeze-excitation in two passes over the same input:
pass 1 computes the 1x1 expansion and the 3x3 depthwise convolution and keeps a pooled sum per channel,
a gate MLP turns the sums into per-channel scales, and pass 2 recomputes both, applies the scales and runs the 1x1 projection.
Packets come in and results go out on 128-bit AXI4-Stream ports.
The block is one flat ASAP7 macro with ten SRAMs, clocked by `core_clk` at 893 ps (1.12 GHz).

<img src="doc/peipus_se_layout.png" width="300" alt="Routed layout of peipus_se, M2 to M4">

The picture shows M2 to M4 of the routed block (153 x 199 um core); the open areas are the SRAMs.
It is drawn by `make picture` (`scripts/layout_picture.py`) from the GDS of the run below (commit 69457cf).

## Targets and results

Figures come from `make final views`, `signoff run signoff/peipus_se.toml --record` and `make checks` in a clean clone of commit 69457cf
(records: `runs/2026-12-23-insertion-delay.rst`, and `runs/2026-12-23-first-signoff.rst` for the run before it).
The SRAMs have typical timing and power views only, so figures on their paths are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Clock period, mode `func` | 893 ps | met, setup slack +36.4 ps at SS | sign-off `slack` |
| Hold at SS and FF | 0 | +3.9 ps (FF) | sign-off `slack` |
| Scan shift, mode `scan_shift` | 10 ns | met, +6.53 ns | sign-off `slack` |
| Port budgets, port registers from the mean arrival | 30 ps | 22.2 ps | sign-off `clocks` |
| Insertion delay to every flop and SRAM clock pin | 350 ps | 300.1 ps SS, 224.2 TT, 180.3 FF | `make check-insertion` |
| SLVT share of cells | 32% | 0.4% | `make check-vt-mix` |
| Static IR drop per rail | 2% | 1.87% (13.1 mV) | sign-off `ir` |
| Workload cycles (14x14, 16/64/16) | 27,000 | 26,421 | sign-off `bench`, `FIGURE block_cycles` |
| Scale path, scale SRAM address to projection operand | 8 cycles | 5 cycles | `make check-scale-latency`, RTL assertion |
| Slice registers inside their slice | all | 2,560 of 2,560 | `make check-slices` |
| Accumulate-path slack spread across lanes | 25 ps | **25.2 ps expansion (missed)**, 15.1 ps projection | `make check-slices` |
| Starting utilization | 54% | 54.0% | `make check-floorplan` |
| Outline | 1.3:1, long side west | 153.0 x 199.0 um core | `make check-floorplan` |
| Cells | about 49,000 planned, 98,000 ceiling | 51,971 synthesized, 69,402 placed with taps and fill | sign-off `size`, `placement` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations | sign-off `routing` |
| DRC and LVS | clean | 0 and clean | sign-off `drc`, `lvs` |
| Scan chains | full scan | 8 chains, 13,513 flops, flush passes | `make scan-flush`, `make check-floorplan` |
| Control outputs known after reset (four-state) | none unknown | pass | `make -f tools/sim.mk reset-check` |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% mutants | 98.6% and 98.4%, 26 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |

## Status

The design is **not signed off**.
The sign-off command gives SIGNOFF PASS on the run above (28 checks passed, the rest not applicable),
but one of the project's own checks fails: the accumulate-path slack of the expansion array's 16 lanes spreads over 25.2 ps,
0.2 ps more than the specification allows. It stands in `signoff/pending`.
The layout timer reads that spread at 17.9 ps, so the ECO stage's lane levelling does not act on it;
levelling the lanes on the sign-off timer's own figures is the next step.
Power at the workload is 95.9 mW, an estimate since the SRAM views are typical only.

Closed: specification and review table (`doc/`), reference model and cases, full RTL at 16 lanes (frozen), testbench,
constraints by mode, synthesis, floorplan, power grid, placement with slices and scan, clock tree, routing, ECO stage,
GDS and hand-off views, every check of the sign-off command, and every own check but the lane slack spread.

The RTL is frozen at commit 83e3fc4: its synthesis gives 51,971 cells, and at 54% starting utilization
a core of 153.0 x 199.0 um in a die of 157.4 x 203.3 um. Any later RTL change needs a reason from a report, a review or a failing test.

Open: the lane slack spread of the expansion array.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, `signoff run signoff/peipus_se.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed DEF and the floorplan check.

`make signoff` rebuilds everything from RTL to GDS and the hand-off views, then runs the whole sign-off and the project's own checks.
`make final views` builds the layout and the views alone, into `build/peipus_se/`.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator, Python 3 with NumPy,
the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural models of the SRAMs and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and cycle estimate |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC for modes `func` and `scan_shift` |
| `flow/` | layout stages, from floorplan to final, the slice script and its slice map |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each deciding run |
| `tools/` | command lines and scripts of the tools themselves |
