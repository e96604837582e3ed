# Peipus-SE

Peipus-SE (`peipus_se`) is the squeeze-excitation block engine of a phone NPU core.
It runs one INT8 inverted-residual block with squeeze-excitation in two passes over the same input:
pass 1 computes the 1x1 expansion and the 3x3 depthwise convolution and keeps a pooled sum per channel,
a gate MLP turns the sums into per-channel scales, and pass 2 recomputes both, applies the scales and runs the 1x1 projection.
Packets come in and results go out on 128-bit AXI4-Stream ports.
The block is one flat ASAP7 macro with ten SRAMs, clocked by `core_clk` at 893 ps (1.12 GHz).

<img src="doc/peipus_se_layout.png" width="420" alt="Floorplan of the routed peipus_se: SRAM macros, cells coloured by unit, slice columns">

The picture is the floorplan of the routed block (153.0 x 199.0 um core, west edge on the left):
the ten SRAM macros outlined and named, the placed cells coloured by unit, and the 16 slice columns of the expansion and projection arrays.
`make picture` draws it (`scripts/layout_picture.py`) from the routed DEF of release 1.0.

## Targets and results

Figures come from release 1.0: `make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"` in a clean clone
of commit afabb24 with an empty `build/`, which builds RTL to GDS and the views, runs `signoff run signoff/peipus_se.toml --record`
and then `make checks`. The closing run of commit 1f82a23, with the same flow, gave the same figures
(record: `runs/2026-12-23-release-1.0.rst`).
The SRAMs have typical timing and power views only, so figures on their paths are estimates.
The scale-path row alone comes from `make check-scale-latency` with the check of commit 90871a8, on the same
frozen RTL. That check measures every scale of each sampled read and reports the worst, where release 1.0's took the
earliest change of a whole word and gave 5 cycles (plan, section Scale path).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Clock period, mode `func` | 893 ps | met, setup slack +36.3 ps at SS | sign-off `slack` |
| Hold at SS and FF | 0 | +15.3 ps SS, +3.9 ps FF (input ports +4.0 ps FF) | sign-off `slack` |
| Scan shift, mode `scan_shift` | 10 ns | met, +6.53 ns | sign-off `slack` |
| Port budgets, port registers from the mean arrival | 30 ps | 22.2 ps | sign-off `clocks` |
| Insertion delay to every flop and SRAM clock pin | 350 ps | 300.1 ps SS, 224.2 TT, 180.3 FF | `make check-insertion` |
| SLVT share of cells | 32% | 0.4% | `make check-vt-mix` |
| Static IR drop per rail | 2% | 1.87% (13.1 mV) | sign-off `ir` |
| Power at the workload, TT | none | 95.9 mW, 65.8 mW of it in the SRAMs (estimate) | sign-off `power` |
| Workload cycles (14x14, 16/64/16) | 27,000 | 26,421 | sign-off `bench`, goal `block_cycles_at_16_lanes` |
| Scale path, scale SRAM address to projection operand | 8 cycles | 7 cycles, at the third scale of a word (the first takes 5) | `make check-scale-latency`, RTL assertion (first scale) |
| Slice registers inside their slice | all | 2,560 of 2,560 | `make check-slices` |
| Accumulate-path slack spread across lanes | 25 ps | 12.6 ps expansion, 13.2 ps projection | `make check-slices` |
| Starting utilization | 54% | 54.0% | `make check-floorplan` |
| Outline | 1.3:1, long side west | 153.0 x 199.0 um core | `make check-floorplan` |
| Die area | at most 32,000 um2 | 31,992 um2 (157.356 x 203.310 um) | sign-off goal `die_area_um2` |
| Cells | about 49,000 planned, 98,000 ceiling | 51,971 synthesized, 69,381 placed with taps and fill | sign-off `size`, `placement` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations | sign-off `routing` |
| DRC and LVS | clean | 0 and clean | sign-off `drc`, `lvs` |
| Scan chains | full scan | 8 chains, 13,513 flops, flush passes | `make scan-flush`, `make check-floorplan` |
| Control outputs known after reset (four-state) | none unknown | pass | `make -f tools/sim.mk reset-check` |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% mutants | 98.6% and 98.4%, 26 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| Own checks seen to fail on a bad input | every own check | 13 of 13 faults caught | sign-off `faults` |

The hold figure at FF is at the write data of `u_weights_depthwise`, whose timing view is typical only.
The insertion check reads the flow's parasitics. On the sign-off's own extraction of the same layout the latest
clock pin is at 333.8 ps SS, 263.1 ps TT and 221.6 ps FF, because that extraction gives the wide clock trunk
the resistance of a minimum-width wire (section Clock of the integration notes).

## Status

**Release 1.0 is commit afabb24, and the block is signed off.**
From a clean clone of it with an empty `build/`, `make signoff` gave
`SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` with every own check passing,
and `signoff run signoff/peipus_se.toml --release` then gave
`SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with all 13 faults caught.
`make handoff` and `make handoff-check` on the same build passed; the manifest is in the release record. `signoff/pending` is empty.

Closed: specification and review table (`doc/`), reference model and cases, full RTL at 16 lanes (frozen), testbench,
constraints by mode, synthesis, floorplan, power grid, placement with slices and scan, clock tree, routing, ECO stage
with the lane spread levelled on the slice check's timing, GDS, hand-off views and their read-back, every check of the
sign-off command, every own check, and a planted fault for each own check and each read-back check.

Open: nothing on `signoff/pending`. Known weaknesses, each written down where it is measured:
the SRAM views are typical only, so SRAM paths, power and IR drop are estimates;
six mutants survive and change no output (listed in `tb/README.rst`);
the delivered constraints and timing views rest on the flow's extraction, on which the mean clock arrival is
21 to 27 ps earlier than on the sign-off's and input hold at FF reads +15.7 ps where the sign-off gives +4.0 ps
(integration notes, sections Clock and Port timing);
there is no Liberty view of mode `scan_shift`.

The RTL is frozen at commit 83e3fc4: its synthesis gives 51,971 cells, and at 54% starting utilization
a core of 153.0 x 199.0 um in a die of 157.4 x 203.3 um. Any later RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, `signoff run signoff/peipus_se.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed DEF and the floorplan check.

`make signoff` rebuilds everything from RTL to GDS and the hand-off views, then runs the whole sign-off and the project's own checks
(`SIGNOFF_FLAGS="--record"` passes options to the sign-off command).
`make final views` builds the layout and the views alone, into `build/peipus_se/`.
`make handoff` collects the hand-off set with its manifest into `build/peipus_se/handoff/`, and `make handoff-check`
reads it back: the abstract LEF against the GDS, the Liberty views in a one-instance top against the block's own port
slacks, and the netlist with each delivered SDC. `signoff run signoff/peipus_se.toml --release` then judges the release
bars and plants every fault in `signoff/peipus_se.toml`, those that need the routed build and the hand-off set included. The integration notes (`doc/integration.rst`) describe the hand-off set.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator, Python 3 with NumPy,
the machine's sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural models of the SRAMs and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and cycle estimate |
| `tests/cases/` | generated stimulus and expected results |
| `tests/faults/` | bad inputs that each own check and read-back check must fail on |
| `constraints/` | SDC for modes `func` and `scan_shift` |
| `flow/` | layout stages, from floorplan to final, the slice script and its slice map |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each deciding run |
| `tools/` | command lines and scripts of the tools themselves |
