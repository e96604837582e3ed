# Peipus-SE

Peipus-SE (`peipus_se`) is the squeeze-excitation block engine of a phone NPU core.
It runs one INT8 inverted-residual block with squeeze-excitation in two passes over the same input:
pass 1 computes the 1x1 expansion and the 3x3 depthwise convolution and keeps a pooled sum per channel,
a gate MLP turns the sums into per-channel scales, and pass 2 recomputes both, applies the scales and runs the 1x1 projection.
Packets come in and results go out on 128-bit AXI4-Stream ports.
The block is one flat ASAP7 macro with ten SRAMs, clocked by `core_clk` at 893 ps (1.12 GHz).

<img src="doc/peipus_se_layout.png" width="420" alt="Floorplan of the routed peipus_se: SRAM macros, cells coloured by unit, slice columns, spare cells">

The picture is the floorplan of the routed block (153.0 x 199.0 um core, west edge on the left):
the ten SRAM macros outlined and named, the placed cells coloured by unit, the 16 slice columns of the expansion and projection arrays,
the 39 groups of spare cells outlined, and the 15 spare cells that the release 1.2 change connected marked in magenta.
`make picture` draws it (`scripts/layout_picture.py`) from the routed DEF of release 1.2, the ECO's database (commit 3e94420).

## Targets and results

Figures are those of the database that ships, release 1.2's metal-only ECO, from
`make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"` in a clean clone of commit 3e94420 with an empty `build/`.
That builds release 1.1's database and signs it off, then runs the ECO on it, signs off `signoff/peipus_se_eco.toml`
and runs the project's own checks on the ECO's database. `make handoff`, `make handoff-check` and both release runs followed
on the same build (record: `runs/2026-12-23-release-1.2.rst`, ECO record: `runs/2026-12-23-release-1.2-eco.rst`).
The SRAMs have typical timing and power views only, so figures on their paths are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Clock period, mode `func` | 893 ps | met, setup slack +50.3 ps at SS | sign-off `slack` |
| Hold at SS and FF, both modes, inside and at every port | +8 ps (margin for flat timing at the top) | +31.7 ps SS, +13.2 ps FF; input ports +15.5 ps FF (`s_axis_tdata[66]`, the new register; +13.0 ps in `scan_shift`) | sign-off `slack`, `make eco-paths` |
| Scan shift, mode `scan_shift` | 10 ns | met, +6.52 ns | sign-off `slack` |
| Port budgets, port registers from the mean arrival | 30 ps | 9.6 ps, over 867 port registers with the new one | sign-off `clocks` |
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
| Cells | about 49,000 planned, 98,000 ceiling | 52,700 synthesized (53,141 with the change), 70,300 placed with taps, fill and 702 spare cells | sign-off `size`, `placement` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations | sign-off `routing` |
| DRC and LVS | clean | 0 violations in 258 distinct windows of 336, over the release run's draw and 25 more (`--seed 1` to `--seed 25`); 78 windows were not read (release record); LVS clean | sign-off `drc`, `lvs`, `scripts/drc_windows.py` |
| Scan chains | full scan | 8 chains, 13,514 flops with the new register on chain 0 (1,690), flush passes | `make scan-flush`, `make eco-check-floorplan`, hand-off chain table |
| Control outputs known after reset (four-state) | none unknown | pass | `make -f tools/sim.mk reset-check` |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% mutants | patched bench: 98.8% and 98.9%, 26 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| Spare cells for metal-only fixes | about 1% of the cells | 702 in 39 groups (1.0% of placed cells), utilization 58.63% without and 58.92% with them; 15 used by release 1.2 | `reports/3_spares.rpt`, spare map |
| Release 1.2 change in metal only | no cell added, removed, moved or resized; base layers, pins, ports, clock tree unchanged | 0 cells changed, 32 nets rerouted; M1 to M7 and V1 to V6 changed, V0, V7, M8, V8, M9 and V9 unchanged | sign-off `frozen` of `signoff/peipus_se_eco.toml` |
| Liberty views against the sign-off's port slacks | no view kinder than the block by more than 3 ps | 3.69 ps kinder at `scan_in[7]` (SS), 3.10 (TT), 2.89 (FF); 4, 5 and 1 of 564 slacks more than 3 ps apart, all at scan inputs (not met, see Status) | `make handoff-check` |
| Outline and pin shapes as release 1.0 | unchanged | unchanged; the abstract LEF equals release 1.1's line for line | `make handoff-check` |
| Own checks seen to fail on a bad input | every own check | 14 of 14 caught in each configuration; 6 of 6 mutants of the change killed | sign-off `faults` (release runs), `make eco-mutants` |

The hold figure at FF is at the write data of `u_weights_gate_expand`, whose timing view is typical only.
The insertion check reads the SPEF of the layout, which is the sign-off's own extraction, written by the flow
the same way (section Clock of the integration notes).

## Status

| Release | Commit | Verdicts |
|---|---|---|
| 1.0 | afabb24 | SIGNOFF PASS (29 checks), release run PASS with 13 of 13 faults caught |
| 1.1 | 768e2ac | SIGNOFF PASS (29 checks), release run PASS with 14 of 14 faults caught |
| 1.2 | 3e94420 | block: SIGNOFF PASS (29 checks); ECO: SIGNOFF PASS (30 checks); release runs: `SIGNOFF PASS peipus_se: 30 passed`, 14 of 14 faults caught in each, and `SIGNOFF PASS peipus_se_eco: 31 passed` |

**Release 1.2 is commit 3e94420.** It adds the descriptor bit `irq_on_done` (bit 66), which sets `irq` at the end of an
error-free job too, as a metal-only ECO of release 1.1 built from 15 spare cells (Peipus-SE interface, section Errors and
the status beat; plan, section Release 1.2). The frozen RTL and release 1.1's scripts are unchanged, the change is a patch in
`eco/` that make applies to a copy, and the ECO has its own sign-off configuration, `signoff/peipus_se_eco.toml`, with the
same locked limits and a `[frozen]` table against release 1.1's routed database.
From a clean clone of it with an empty `build/`, `make signoff` gave
`SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` and
`SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record`, with every own check passing
on both databases, `make handoff-check` passed on the ECO's hand-off set, and the release runs gave
`SIGNOFF PASS peipus_se_eco: 31 passed; not applicable: antenna, rebuilt, levels` and
`SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with 14 of 14 faults caught in each
(record: `runs/2026-12-23-release-1.2.rst`). Later commits change only documents, `runs/` and the DRC window script.
**Release 1.2 is signed off, with one own aim missed (the Liberty views, below).**

Closed in release 1.2: the interrupt at the end of every job, with its seven testbench cases and six mutants of the new
logic killed (`make eco-mutants`, also in CI); the change in metal only, with 0 cells added, removed, moved or resized,
the abstract LEF equal to release 1.1's and base layers, pins, pin order, outline, ports and clock tree frozen; the new
register stitched into chain 0 and counted by every chain check; the Liberty views' harsher hold of up to 9.5 ps, which came
from the layout tool timing gate inputs on one net as if they switched together (`runs/2026-12-23-liberty-cause.rst`);
DRC read on 258 of the 336 windows of the release 1.2 GDS with no violation, over the sign-off's draw and 25 seeded draws.

Open, and written down where it is measured:
the Liberty views read `scan_in[7]` hold 3.69 ps kinder than the block at SS (3.10 ps at TT), against the aim of 3 ps,
because a Liberty pin holds that port's long net as one capacitance; this is on `signoff/pending` as
`liberty_views_within_3ps`, and the read-back still fails a view kinder than 5 ps or harsher than 10 ps;
the change's routing touches 13 layers (M1 to M7, V1 to V6), so those masks are new, and two attempts to keep it below M5 or
M7 failed (ECO record);
the spare cells have no `[[allow]]` entry in the sign-off configuration, since `structure` flags nothing on them;
the SRAM views are typical only, so SRAM paths, power and IR drop are estimates;
six mutants of the frozen RTL survive and change no output (listed in `tb/README.rst`);
the sign-off's DRC reads windows, and 78 of the 336 were not read in 26 draws (listed in the release record, where four read windows share grid cells with them);
dynamic IR drop and flat timing at the NPU top were not run;
a scan of the tree for repeated code finds repeats mainly in the frozen RTL (the lane modules and SRAM wrappers) and in
the opening lines shared by the layout stage scripts and the check scripts, which were left as they are.

`signoff/pending` holds the project's own open items under keys without a colon, each with its figure, and the sign-off
command's own faults under keys that start with 'tool:' (there are none).
Releases 1.0 and 1.1 stay buildable from their commits, and `make handoff HANDOFF_DATABASE=block` still hands off the
routed block without the change.

The RTL is frozen at commit 83e3fc4. Any later RTL change needs a reason from a report, a review or a failing test, and
comes as a patch in `eco/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, `signoff run signoff/peipus_se.toml --only lock,design,bench,coverage,mutants`,
the patched copy of release 1.2 (`make eco-source`) with `signoff run signoff/peipus_se_eco.toml --only design,bench,coverage`
and the mutants of the change (`make eco-mutants`), then the flow through placement, the equivalence check of the placed
netlist against the RTL, `signoff run --early` on the placed DEF and the floorplan check.

`make signoff` rebuilds everything from RTL to GDS and the hand-off views, runs the whole sign-off of `signoff/peipus_se.toml`
and the project's own checks on release 1.1's database, then makes the patched copy and its synthesis (`make eco-synth`),
runs the metal-only ECO on a copy of the routed database with extraction, timing and views (`make eco`, into
`build/peipus_se/eco/`), signs off `signoff/peipus_se_eco.toml` and runs the own checks on the ECO's database
(`make eco-checks`). `SIGNOFF_FLAGS="--record"` passes options to both sign-off runs.
`make final views` builds release 1.1's layout and views alone, into `build/peipus_se/`, and `make eco-paths` reports the
timing of the paths that the change made.
`make handoff` collects the hand-off set of the ECO's database with its manifest into `build/peipus_se/eco/handoff/`, and
takes a copy of the ECO sign-off's parasitics, so it runs after `make signoff`, and `make handoff-check`
reads it back: the abstract LEF against the GDS and against release 1.1's, the Liberty views in a one-instance top against
the block's own port slacks, and the netlist with each delivered SDC. `signoff run signoff/peipus_se_eco.toml --release`
then judges the release bars and plants every fault of that configuration, on the ECO's database and hand-off set.
`HANDOFF_DATABASE=block` makes `make handoff` and `make handoff-check` work on release 1.1's database, as
`signoff/peipus_se.toml`'s hand-off faults do. The integration notes (`doc/integration.rst`) describe the hand-off set.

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
| `tests/eco_mutants/` | mutants of the release 1.2 change that its testbench cases must kill |
| `eco/` | the release 1.2 change: RTL and testbench patches, its design description and the change script |
| `constraints/` | SDC for modes `func` and `scan_shift` |
| `flow/` | layout stages, from floorplan to final and the metal-only ECO, the slice script and its slice map |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of the block and of the release 1.2 ECO, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each deciding run |
| `tools/` | command lines and scripts of the tools themselves |
