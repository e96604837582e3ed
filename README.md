# Peipus-SE

Peipus-SE (`peipus_se`) is the squeeze-excitation block engine of a phone NPU core.
It runs one INT8 inverted-residual block with squeeze-excitation in two passes over the same input:
pass 1 computes the 1x1 expansion and the 3x3 depthwise convolution and keeps a pooled sum per channel,
a gate MLP turns the sums into per-channel scales, and pass 2 recomputes both, applies the scales and runs the 1x1 projection.
Packets come in and results go out on 128-bit AXI4-Stream ports.
The block is one flat ASAP7 macro with ten SRAMs, delivered in three builds that drop into the same site:
release 1.2 with `core_clk` at 893 ps (1.12 GHz), release 1.3, the same function laid out again at 800 ps (1.25 GHz),
and release 1.4, the same function at 893 ps with the SRAMs' clocks gated in their idle cycles, at 63.9 mW where
release 1.2 draws 97.0 mW.

<img src="doc/peipus_se_layout.png" width="420" alt="Floorplan of the routed peipus_se: SRAM macros, cells coloured by unit, slice columns, spare cells">

The picture is the floorplan of the routed block (153.0 x 199.0 um core, west edge on the left):
the ten SRAM macros outlined and named, the placed cells coloured by unit, the 16 slice columns of the expansion and projection arrays,
the 39 groups of spare cells outlined, and the 15 spare cells that the release 1.2 change connected marked in magenta.
`make picture` draws it (`scripts/layout_picture.py`) from the routed DEF of release 1.2, the ECO's database (commit 3e94420).
The 1.25 GHz grade's picture, with its SLVT cells marked, is [doc/peipus_se_1250mhz_layout.png](doc/peipus_se_1250mhz_layout.png) (`make grade-picture`),
and release 1.4's, with its 14 SRAM clock gates and 11 other clock gates marked, is
[doc/peipus_se_lp_layout.png](doc/peipus_se_lp_layout.png) (`make lp-picture`).

## Targets and results

Release 1.2's figures are those of the database that ships at 1.12 GHz, the metal-only ECO, from
`make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"` in a clean clone of commit 3e94420 with an empty `build/`,
followed by `make handoff`, `make handoff-check` and both release runs (record: `runs/2026-12-23-release-1.2.rst`).
Release 1.3's figures are those of the 1.25 GHz grade from `make grade-signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`,
`make grade-handoff`, `make grade-handoff-check` and the grade's release run in a clean clone of commit 6ecf361 with an
empty `build/`, whose build inputs equal those of the release commit 9b09baa (record: `runs/2026-12-24-release-1.3.rst`).
Release 1.4's figures are those of `make lp-signoff NUM_CORES=6 SIGNOFF_FLAGS="--record -j 6"`, `make lp-handoff`,
`make lp-handoff-check` and its release run in a clean clone of commit b09958b with an empty `build/`, which built only
release 1.4 (record: `runs/2026-12-24-release-1.4.rst`); its DRC row adds draws of the same GDS.
The SRAMs have typical timing and power views only, so figures on their paths are estimates.

| Target | Limit | Release 1.2, 893 ps | Release 1.3, 800 ps | Release 1.4, 893 ps, low power | Measured by |
|---|---|---|---|---|---|
| Clock period, mode `func` | 893 ps / 800 ps | met, setup +50.3 ps at SS | met, setup +27.1 ps at SS (aim +15 ps) | met, setup +89.2 ps at SS | sign-off `slack` |
| Hold at SS and FF, both modes, inside and at every port | +8 ps | +31.7 ps SS, +13.2 ps FF; input ports +15.5 ps FF | +29.8 ps SS, +14.4 ps FF | +35.8 ps SS, +14.4 ps FF | sign-off `slack` |
| `s_axis_tvalid`, setup SS / hold FF | none | +51.0 ps (plan's figure) / not quoted | +27.1 ps, the worst path of the block (sign-off) / +33.2 ps (layout timer); before the input stream change +60.9 / +23.0 ps (layout timer) | +106.8 ps / +23.0 ps (block reference of `make lp-handoff-check`); worst port hold at FF +19.5 ps (`s_axis_tdata[99]`) | sign-off `slack`, grade's input stream record |
| Scan shift, mode `scan_shift` | 10 ns | met, +6.52 ns | met, +6.59 ns | met, +6.57 ns | sign-off `slack` |
| Port budgets, port registers from the mean arrival | 30 ps | 9.6 ps | 18.4 ps | 10.9 ps SS, 11.5 ps FF | sign-off `clocks` |
| Insertion delay to every flop and SRAM clock pin | 350 ps | 323.4 ps SS, 245.9 TT, 201.3 FF | 323.5 ps SS, 240.7 TT, 197.1 FF | 334.0 ps SS, 254.5 TT, 208.0 FF; no sink behind two gates | `make check-insertion`, `make grade-check-insertion`, `make lp-check-insertion` |
| SLVT share of cells; clock tree | 32%; clock tree LVT | 0.3% | 2.8%, clock tree all LVT (892 cells) | 0.9%, clock tree all LVT (1,051 cells); scan-enable tree 932 cells, all LVT | `make check-vt-mix`, `make grade-check-vt-mix`, `make lp-check-vt-mix` |
| Static IR drop per rail | 2% | 1.86% (13.0 mV) | 1.80% (12.6 mV); 2.05% with release 1.2's grid | 1.09% (7.7 mV), release 1.2's grid | sign-off `ir` |
| Power at the workload, TT | none; 72 mW for release 1.4 | 97.0 mW | 107.8 mW, 1.41 mW of it leakage | 63.9 mW (goal 72 mW), 1.38 mW of it leakage; SRAM saving an estimate from typical views | sign-off `power` |
| Workload cycles (14x14, 16/64/16) | 27,000 | 26,421 | 26,421 (21.1 us) | 26,421 | sign-off `bench`, goal `block_cycles_at_16_lanes` |
| Scale path, scale SRAM address to projection operand | 8 cycles | 7 cycles | 7 cycles | 7 cycles | `make check-scale-latency` |
| Slice registers inside their slice | all | 2,560 of 2,560 | 2,560 of 2,560 | 2,560 of 2,560 | `make check-slices` |
| Accumulate-path slack spread across lanes | 25 ps | 21.4 ps expansion, 12.7 ps projection | 13.9 ps, 16.9 ps | 17.4 ps, 19.4 ps | `make check-slices` |
| Starting utilization | 54% (release 1.2); reported (grade, release 1.4) | 54.2% | 54.6% | 54.2% | `make check-floorplan`, `make grade-check-floorplan`, `make lp-check-floorplan` |
| Outline | release 1.2's die exactly for the grade and release 1.4 | 157.356 x 203.310 um, 153.0 x 199.0 um core | the same; abstract LEF equal to release 1.2's line for line | the same; abstract LEF equal to release 1.2's line for line | sign-off goals, `make grade-handoff-check` |
| Cells | 98,000 ceiling | 52,700 synthesized, 70,300 placed | 54,266 synthesized, 72,052 placed | 52,774 synthesized, 70,848 placed | sign-off `size`, `placement` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations | sign-off `routing` |
| DRC and LVS | clean | 0 violations in 258 of 336 windows over 26 draws; LVS clean | 0 violations in 226 of 336 windows over the release run's draw and 10 more (the sign-off's own in development and `--seed 1` to `--seed 9`); LVS clean | 0 violations in 222 of 336 windows over the release run's draw and `--seed 1` to `--seed 9` of the release GDS; LVS clean | sign-off `drc`, `lvs`, `make drc-coverage` |
| Scan chains | full scan, 8 chains | 13,514 flops, flush passes | 13,514 flops, flush passes | 13,515 flops, flush passes | `make scan-flush` |
| Control outputs known after reset (four-state) | none unknown | pass | pass | pass, with the records' gate assertion | `make -f tools/sim.mk reset-check`, `make grade-reset-check`, `make lp-reset-check` |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% mutants | 98.8% and 98.9%, 26 of 30 and 18 of 20 | 98.8% and 98.9%, 26 of 30 and 18 of 20; 6 of 8 mutants of the speed change killed | 98.8% and 98.9%, 26 of 30 and 18 of 20; 7 of 10 mutants of the power change killed | sign-off `coverage`, `mutants`, `make grade-mutants`, `make lp-mutants` |
| Spare cells | about 1% of the cells | 702 in 39 groups, 15 used | 702 in 39 groups | 702 in 39 groups | spare map |
| Liberty views against the block's port slacks | within 3 ps kinder | 3.69 ps kinder at `scan_in[7]` (SS), not met | 0 of 564 slacks more than 3 ps apart at every corner and mode | none kinder; harsher at most 0.68 ps SS, 0.62 TT, 0.44 FF | `make handoff-check`, `make grade-handoff-check`, `make lp-handoff-check` |
| Own checks seen to fail on a bad input | every own check | 14 of 14 | 16 of 16 (the Vt check's clock tree and the exact outline added) | 17 of 17 (two clock gates in series added) | sign-off `faults` (release runs) |

## Status

| Release | Commit | Verdicts |
|---|---|---|
| 1.0 | afabb24 | SIGNOFF PASS (29 checks), release run PASS with 13 of 13 faults caught |
| 1.1 | 768e2ac | SIGNOFF PASS (29 checks), release run PASS with 14 of 14 faults caught |
| 1.2 | 3e94420 | block: SIGNOFF PASS (29 checks); ECO: SIGNOFF PASS (30 checks); release runs: `SIGNOFF PASS peipus_se: 30 passed`, 14 of 14 faults caught in each, and `SIGNOFF PASS peipus_se_eco: 31 passed` |
| 1.3 | 9b09baa | SIGNOFF PASS (29 checks); release run `SIGNOFF PASS peipus_se_1250mhz: 30 passed`, 16 of 16 faults caught; release 1.2's configurations PASS in the same run |
| 1.4 | b09958b | SIGNOFF PASS (29 checks); release run `SIGNOFF PASS peipus_se_lp: 30 passed`, 17 of 17 faults caught, in a clone that built only release 1.4; release 1.2's two configurations and the grade PASS from the same commit, with their routed DEFs unchanged |

**Release 1.4 is commit b09958b**, release 1.2's function at 893 ps with the SRAMs' clock pins and one register bank
gated for power, in release 1.2's site (plan, section Power recovery at 1.12 GHz (release 1.4)). It is the frozen RTL with
release 1.2's patch and one patch for power in `lp/power/`, laid out again with its own configuration,
`signoff/peipus_se_lp.toml`, which includes the locked limits with a goal of 72 mW, and its own build folder.
Its sign-off, hand-off check and release run ran in a clean clone of b09958b that built only release 1.4, beside clean
clones of the same commit that built only release 1.2 and only the grade; release 1.2's routed DEFs and the grade's equal
those of their releases byte for byte (record: `runs/2026-12-24-release-1.4.rst`).
Later commits change only documents, `runs/` and the order in which CI runs its parts (`make ci`).
**Release 1.4 is signed off.**

Closed in release 1.4: power at 63.9 mW at TT over the workload against the goal of 72 mW (97.0 mW in release 1.2), from a
clock gate on each of the 14 SRAM clock pins, enabled by its port's enable and taking the place of the pin's BUFx12, and a
gate on the 672 flops of `u_pool_gate.record_q`, whose enable is a register a cycle ahead and is open in reset (power per
group and memory before and after in the plan); the power breakdown of release 1.2 by group, memory, clock pin and register
bank (`runs/2026-12-24-release-1.2-power.rst`); no sink behind two gates, with insertion at 334.0 ps at SS; every gate enable
with more than +116 ps of setup at SS; the scan enable timed at the shift period in the layout, so its 932-cell tree is all
LVT; the Liberty views within 3 ps of the block, none kinder; the static drop at 1.09% with release 1.2's grid; the abstract
LEF equal to release 1.2's; the locked testbench passing unchanged, with 7 of 10 hand-made mutants of the power patch killed;
a part's hand-off check and release run in a clone that built only that part, where release 1.3's LEF comparison needed
release 1.2's build (below).

Open in release 1.4, and written down where it is measured:
the memories' saving (31.5 of the 33.0 mW) rests on the macros' typical-only views, which charge a deselected clock edge as
much as a read, so with compiled memories it would be smaller; three mutants of the power patch survive the locked testbench
(a gate stuck open, which changes only power; the pooled-sum memory's gate with its test enable at 0, which the testbench,
holding `scan_en` at 0, cannot see; the line buffers' X mask removed, which no consumer reads) and are on `signoff/pending`;
the other register banks were not gated, because none shows 0.3 mW to gain outside an existing gate (release 1.2's power
record); each memory gate is 17.7 ps slower than the BUFx12 it replaces, so insertion at SS rose from 323.4 to 334.0 ps;
114 of the 336 DRC windows were not read by the ten draws of the release GDS (222 read, no violation), and are mapped
in the release record (44 grid cells with our cells, 63 with our wires over a macro, 8 with our wires only);
the SRAM views are typical only; dynamic IR drop and flat timing at the NPU top were not run; the part's constraints repeat
release 1.2's but for their title line and the layout's scan enable branch, and the new clock gate report shares its
opening lines with the other check scripts.

In release 1.3's review, `make grade-handoff-check` failed in a clone that had built only the grade, because it compared the
grade's abstract with release 1.2's file, and the grade's release run failed one fault there. A run in such a clone of
70b5aed reproduced it: `SIGNOFF FAIL peipus_se_1250mhz: 29 passed; failed: faults`, with `handoff_lef_pin_moved` failing
because its command fails without the fault (the missing file), and with the check's own message lost. A part's abstract is
now compared with release 1.2's SHA-256, which `flow/part.mk` holds, and also with release 1.2's file where it is built;
a missing file without a checksum fails with a line that names it. In the release run of b09958b, the clone that built only the grade gave
`SIGNOFF PASS peipus_se_1250mhz: 30 passed` with 16 of 16 faults caught, and the clone that built only release 1.4 gave
`SIGNOFF PASS peipus_se_lp: 30 passed` with 17 of 17.


**Release 1.3 is commit 9b09baa**, the 1.25 GHz grade of release 1.2 (plan, section Speed grade at 1.25 GHz
(release 1.3)). It is release 1.2's function, the frozen RTL with release 1.2's patch and one patch for speed in
`grade/speed/`, laid out again at 800 ps in release 1.2's outline with its own configuration,
`signoff/peipus_se_1250mhz.toml`, and its own build folder. From a clean clone with an empty `build/`, `make signoff` still
gave `SIGNOFF PASS` on both of release 1.2's configurations, with routed DEFs byte for byte equal to a build of 3e94420,
then `make grade-signoff` gave `SIGNOFF PASS peipus_se_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`
with every own check passing on the grade's database, and `make grade-handoff-check` passed. The grade's release run on
6ecf361 failed 7 of its 16 faults, because 6 of them did not carry the routed database into their copy of the project and one
expected release 1.2's constraints file in its message. Commit 9b09baa changes only those fault entries, and the release run
repeated on the same build with 9b09baa checked out gave
`SIGNOFF PASS peipus_se_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with 16 of 16 faults caught
(record: `runs/2026-12-24-release-1.3.rst`). Later commits change only documents and `runs/`.
**Release 1.3 is signed off.**

Closed in release 1.3: setup at 800 ps (+27.1 ps at SS, aim +15 ps) and hold (+14.4 ps at FF) in both modes; the static
drop, which failed at 2.05% with release 1.2's grid and reads 1.80% with M5 straps over the SRAMs at half the pitch;
insertion at 323.5 ps at SS after the trees were allowed 30 ps of skew (20 ps had made them five levels deep and 370 ps);
the Liberty views, which lie within 3 ps of the block at every port, corner and mode now that every input pin has its own
buffer; the clock tree all LVT and SLVT at 2.8%, reported per unit; the outline held exactly, with the abstract LEF equal
to release 1.2's; the input stream's clock-gate enables from registers, with the locked testbench passing unchanged and
6 of 8 hand-made mutants of the change killed; release 1.2's Liberty row stays on the pending list as released.

Open in release 1.3, and written down where it is measured:
the input stream change did not gain setup on our layouts (`s_axis_tvalid` read +60.9 ps without it and +25.3 ps with
it in the layout tool, the port's worst path going to `ready_q`, which the change does not touch; run record of the input
stream change); two mutants of that change survive the locked testbench and are equivalent in function (on `signoff/pending`);
the grade's sign-off DRC read 226 of 336 windows in 11 draws, and the 110 unread windows lie in 111 grid cells, 41 of which
hold our cells, 62 our wires over a macro and 8 our wires in the blocked strip east of `u_weights_gate_expand` (release record);
the M6 straps at half the pitch, which would have taken the drop lower, left the router short of tracks at the line
buffers' pins and were not kept; the bounded equivalence of the input stream before and after the change covers 16 cycles
only; the scan enable's tree is timed as a functional input at 800 ps in the layout (the flow leaves `scan_en` free so that shift
paths get hold repair), where sign-off holds it at 0, so 1,043 of its 1,246 buffers and inverters are SLVT, about half of
the grade's SLVT cells, which the shift period of 10 ns does not need (a layout-only relaxation of that input is the fix, not
made in this release);
the SRAM views are typical only; dynamic IR drop and flat timing at the NPU top were not run;
the grade's constraints repeat release 1.2's but for the period and their title line, and a scan of the tree for repeated
code also finds the two copies of `stream_in` in the equivalence harness and the opening lines shared by the fault scripts,
which were left as they are.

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
the sign-off's DRC reads windows, and 78 of the 336 were not read in 26 draws (listed in the release record, where four read windows share grid cells with them, and mapped there against the macros: every one holds shapes of ours, 20 grid cells our standard cells, 54 our wires over a macro and 8 our wires in the blocked strip east of `u_weights_gate_expand`);
dynamic IR drop and flat timing at the NPU top were not run;
a scan of the tree for repeated code finds repeats mainly in the frozen RTL (the lane modules and SRAM wrappers) and in
the opening lines shared by the layout stage scripts and the check scripts, which were left as they are.

`signoff/pending` holds the project's own open items under keys without a colon, each with its figure, and the sign-off
command's own faults under keys that start with 'tool:' (there are none).
Releases 1.0 and 1.1 stay buildable from their commits, and `make handoff HANDOFF_DATABASE=block` still hands off the
routed block without the change.

The RTL is frozen at commit 83e3fc4. Any later RTL change needs a reason from a report, a review or a failing test, and
comes as a patch in `eco/` (release 1.2), `grade/speed/` (the 1.25 GHz grade) or `lp/power/` (release 1.4).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, `signoff run signoff/peipus_se.toml --only lock,design,bench,coverage,mutants`,
the patched copy of release 1.2 (`make eco-source`) with `signoff run signoff/peipus_se_eco.toml --only design,bench,coverage`
and the mutants of the change (`make eco-mutants`), then the flow through placement, the equivalence check of the placed
netlist against the RTL, `signoff run --early` on the placed DEF and the floorplan check, and the same for the 1.25 GHz
grade (`make grade-ci`: `signoff run signoff/peipus_se_1250mhz.toml --only lock,design,bench,coverage`, then the grade's
flow through placement, its equivalence check, `--early` and its floorplan check), and the same for release 1.4
(`make lp-ci`).
After the model's tests, four independent branches run side by side (`make -j 4`), each in folders of its own:
release 1.1's sources and flow (`make ci-block`), release 1.2's patched copy with its mutants (`make ci-eco`), the grade
and release 1.4. Run one after the other, they took 32.5 minutes on the development machine (clean clone of 9e38a22, empty HOME), over
the 20 minutes that CI is kept to; side by side, `.ci/run` took 11.7 minutes there (clean clone of 21d87bf, empty HOME),
and the three placed DEFs were equal to those of the serial run byte for byte.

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

The 1.25 GHz grade has targets of its own (`flow/grade.mk`), which build into `build/peipus_se_1250mhz/`.
`make grade-source` applies release 1.2's patches and the grade's RTL patches for speed (`grade/speed/`) to a copy of the
frozen sources. `make grade` builds the grade from RTL to GDS and views with the same stage scripts as release 1.2 and the
settings of `flow/grade_1250mhz.tcl`. `make grade-signoff` signs off `signoff/peipus_se_1250mhz.toml` and runs the own
checks on the grade's database; `make grade-handoff` and `make grade-handoff-check` then build and read back its hand-off
set, and `signoff run signoff/peipus_se_1250mhz.toml --release` judges the release bars. Any other target runs on the grade
as `make grade-TARGET`, such as `make grade-check-insertion` or `make grade-picture`. `make grade-mutants` runs the
hand-made mutants of the grade's RTL change (`grade/mutants/`) against the locked testbench, and
`make grade-stream-in-equivalence` compares the input stream before and after that change over 16 cycles.
Release 1.4 is a part of the same kind (`flow/part.mk`, `flow/power_recovery.mk`), which builds into `build/peipus_se_lp/`
from release 1.2's sources and the power patch in `lp/power/`, with the settings of `flow/power_recovery.tcl` and the
configuration `signoff/peipus_se_lp.toml`. Its targets are those of the grade with the prefix `lp-`: `make lp`,
`make lp-signoff`, `make lp-handoff`, `make lp-handoff-check`, `make lp-mutants` (the hand-made mutants of the power patch
in `lp/mutants/`), `make lp-reset-check`, `make lp-picture`, and `make lp-TARGET` for any other target.
A part's hand-off check compares its abstract LEF with release 1.2's SHA-256 (written in `flow/part.mk`), and also with
release 1.2's file where `make signoff` has built it, so it runs in a clone that built only that part.
`scripts/power_breakdown.py build/signoff/NAME` splits a sign-off run's power by group, memory, clock pin and register bank,
and `scripts/gate_report.tcl` reports every clock gate's enable slack, the memory gates' delays and the SRAM pins' timing at a
layout stage.
`make drc-draws` runs sign-off DRC draws of a GDS side by side, each in its own folder (by default the grade's; `DRC_CONFIG`
and `DRC_DEF` name another), and `make drc-coverage` maps the windows that none of them read.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator, Python 3 with NumPy,
the machine's sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Contents

| Folder | Contents |
|---|---|---|---|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural models of the SRAMs and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and cycle estimate |
| `tests/cases/` | generated stimulus and expected results |
| `tests/faults/` | bad inputs that each own check and read-back check must fail on |
| `tests/eco_mutants/` | mutants of the release 1.2 change that its testbench cases must kill |
| `eco/` | the release 1.2 change: RTL and testbench patches, its design description and the change script |
| `grade/` | the 1.25 GHz grade: its design description, RTL patch for speed and the mutants of that patch |
| `lp/` | release 1.4: its design description, RTL patch for power and the mutants of that patch |
| `constraints/` | SDC for modes `func` and `scan_shift`, of release 1.2, the 1.25 GHz grade and release 1.4 |
| `flow/` | layout stages, from floorplan to final and the metal-only ECO, the slice script and its slice map |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of the block, the release 1.2 ECO, the 1.25 GHz grade and release 1.4, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each deciding run |
| `tools/` | command lines and scripts of the tools themselves |
