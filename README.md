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
`make picture` draws it (`scripts/layout_picture.py`) from the routed DEF of release 1.1 (commit 768e2ac).

## Targets and results

Figures come from release 1.1: `make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"` in a clean clone
of commit 768e2ac with an empty `build/`, which builds RTL to GDS and the views, runs `signoff run signoff/peipus_se.toml --record`
and then `make checks`, followed on the same build by `make handoff`, `make handoff-check` and the release run
(record: `runs/2026-12-23-release-1.1.rst`).
The SRAMs have typical timing and power views only, so figures on their paths are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Clock period, mode `func` | 893 ps | met, setup slack +50.3 ps at SS | sign-off `slack` |
| Hold at SS and FF, both modes, inside and at every port | +8 ps (margin for flat timing at the top) | +31.1 ps SS, +13.2 ps FF; input ports +20.5 ps FF | sign-off `slack` |
| Scan shift, mode `scan_shift` | 10 ns | met, +6.52 ns | sign-off `slack` |
| Port budgets, port registers from the mean arrival | 30 ps | 9.6 ps | sign-off `clocks` |
| Insertion delay to every flop and SRAM clock pin, on the sign-off's parasitics | 350 ps | 323.4 ps SS, 245.9 TT, 201.3 FF | `make check-insertion` |
| SLVT share of cells | 32% | 0.3% | `make check-vt-mix` |
| Static IR drop per rail | 2% | 1.86% (13.0 mV) | sign-off `ir` |
| Power at the workload, TT | none | 97.0 mW (estimate, SRAM views typical only) | sign-off `power` |
| Workload cycles (14x14, 16/64/16) | 27,000 | 26,421 | sign-off `bench`, goal `block_cycles_at_16_lanes` |
| Scale path, scale SRAM address to projection operand | 8 cycles | 7 cycles, at the third scale of a word (the first takes 5) | `make check-scale-latency`, RTL assertion (first scale) |
| Slice registers inside their slice | all | 2,560 of 2,560 | `make check-slices` |
| Accumulate-path slack spread across lanes | 25 ps | 21.4 ps expansion, 12.7 ps projection | `make check-slices` |
| Starting utilization | 54% | 54.2% of this synthesis in the outline fixed at RTL freeze | `make check-floorplan` |
| Outline | 1.3:1, long side west | 153.0 x 199.0 um core | `make check-floorplan` |
| Die area | at most 32,000 um2 | 31,992 um2 (157.356 x 203.310 um) | sign-off goal `die_area_um2` |
| Cells | about 49,000 planned, 98,000 ceiling | 52,700 synthesized, 70,300 placed with taps, fill and 702 spare cells | sign-off `size`, `placement` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations | sign-off `routing` |
| DRC and LVS | clean | 0 violations in 178 distinct 10 um windows of 336, over the sign-off's own draw and four more (`--seed 1` to `--seed 4`, run on the first build of 17f294f, whose GDS KLayout finds identical); the other 158 windows were not checked; LVS clean | sign-off `drc`, `lvs` |
| Scan chains | full scan | 8 chains, 13,513 flops, flush passes | `make scan-flush`, `make check-floorplan` |
| Control outputs known after reset (four-state) | none unknown | pass | `make -f tools/sim.mk reset-check` |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% mutants | 98.6% and 98.4%, 26 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| Spare cells for metal-only fixes | about 1% of the cells | 702 in 39 groups (1.0% of placed cells), utilization 58.63% without and 58.92% with them | `reports/3_spares.rpt` of the build |
| Liberty views against the sign-off's port slacks | within 3 ps | no view kinder than 5 ps or harsher than 10 ps; 2 to 6 of 564 port slacks more than 3 ps apart (not met, see Status) | `make handoff-check` |
| Outline and pin shapes as release 1.0 | unchanged | unchanged (abstract LEFs compared) | release record |
| Own checks seen to fail on a bad input | every own check | 14 of 14 caught | sign-off `faults` (release run) |

The hold figure at FF is at the write data of `u_weights_gate_expand`, whose timing view is typical only.
The insertion check reads the SPEF of the layout, which is the sign-off's own extraction, written by the flow
the same way (section Clock of the integration notes).

## Status

| Release | Commit | Verdicts |
|---|---|---|
| 1.0 | afabb24 | SIGNOFF PASS (29 checks), release run PASS with 13 of 13 faults caught |
| 1.1 | 768e2ac | SIGNOFF PASS (29 checks), release run PASS with 14 of 14 faults caught |

**Release 1.1 is commit 768e2ac, and it is signed off.** From a clean clone of it with an empty `build/`, `make signoff` gave
`SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` with every own check passing,
`make handoff` and `make handoff-check` passed, and `signoff run signoff/peipus_se.toml --release` gave
`SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with all 14 faults caught.
A first release run on commit 17f294f failed on the fault `insertion_slow_clock_trunk`, whose script could not read the
resistor lines of the sign-off's extraction; 768e2ac mends that script alone and builds the same layout (run record).
Later commits change only documents and `runs/`. Release 1.0 stays buildable from its commit.

Closed in release 1.1: hold of at least 8 ps at SS and FF in both modes, inside the block and at every port,
with the ECO repairing on the sign-off's own extraction; a clock trunk at the default width, which both extractions
read alike, and timing views and the SPEF written from the sign-off's extraction; the SRAMs' setup and hold
requirements derated by 10%; the outline and every pin shape kept from release 1.0; 702 spare cells in 39 groups and
a metal-only ECO stage, tried on the spare-cell build and on the release layout (`runs/2026-12-23-metal-eco-trial.rst`); design rules in each mode's SDC;
scan-shift Liberty views; DRC coverage stated; the scale-latency check reporting its worst read.

Open, and written down where it is measured:
the Liberty views miss the aim of 3 ps against the sign-off's own port slacks at four scan inputs with long nets
(1 to 5 of 564 slacks per view on the release-1.1 build, at most 4.2 ps harsher and 3.7 ps kinder), because a model pin
holds its net as one capacitance, so the read-back holds them to 5 ps kinder and 10 ps harsher (integration notes, section Views);
this item cannot stand on `signoff/pending`, whose locked copy takes only rows of the sign-off command's own tool faults;
the spare cells have no `[[allow]]` entry in the sign-off configuration, since `structure` flags nothing on them and an
entry would waive nothing; the metal-only ECO trial's configuration has no `except = ["spare*"]`, which the sign-off refuses where it
matches no change, and the trial was judged by frozen, routing, DRC and LVS only (SIGNOFF PARTIAL, 4 passed, on the
spare-cell build and again on the release-1.1 layout);
the SRAM views are typical only, so SRAM paths, power and IR drop are estimates;
six mutants survive and change no output (listed in `tb/README.rst`);
the sign-off's DRC reads windows, and 178 of the 336 were read in the five draws on this layout, so 158 were not checked;
dynamic IR drop and flat timing at the NPU top were not run;
a scan of the tree for repeated code finds repeats mainly in the frozen RTL (the lane modules and SRAM wrappers) and in
the opening lines shared by the layout stage scripts and the check scripts, which were left as they are.

The RTL is frozen at commit 83e3fc4. Any later RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, `signoff run signoff/peipus_se.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed DEF and the floorplan check.

`make signoff` rebuilds everything from RTL to GDS and the hand-off views, then runs the whole sign-off and the project's own checks
(`SIGNOFF_FLAGS="--record"` passes options to the sign-off command).
`make final views` builds the layout and the views alone, into `build/peipus_se/`.
`make handoff` collects the hand-off set with its manifest into `build/peipus_se/handoff/`, and takes a copy of the sign-off's parasitics, so it runs after `make signoff` (or set `SIGNOFF_PARASITICS` to another sign-off folder), and `make handoff-check`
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
