# Peipus-SE

Peipus-SE (`peipus_se`) is the squeeze-excitation block engine of a phone NPU core.
It runs one INT8 inverted-residual block with squeeze-excitation in two passes over the same input.
Pass 1 computes the 1x1 expansion and the 3x3 depthwise convolution and keeps a pooled sum per channel,
a gate MLP turns the sums into per-channel scales, and pass 2 recomputes both, applies the scales and runs the 1x1 projection.
Packets come in and results go out on 128-bit AXI4-Stream ports.
The block is one flat ASAP7 macro with ten SRAMs. Releases 1.2 to 1.4 drop into the same site:
release 1.2 with `core_clk` at 893 ps (1.12 GHz), release 1.3 at 800 ps (1.25 GHz),
and release 1.4 at 893 ps with the SRAMs' clocks gated in their idle cycles.
Release 1.5 is release 1.4 in a smaller site of its own, a 146.178 x 191.430 um die (12.5% less area).
Release 1.6 adds plain blocks to release 1.5: a `JOB` with `gate_bypass` (descriptor bit 71) runs one pass
without squeeze-excitation, made as a functional ECO on release 1.5's routed block, in the same site.
Release 1.7 lays every configuration out again with the sequencer mends, which every delivered configuration now carries:
a run start that loads its own row flags (a one-column job hung at one phase in sixteen),
a nine-beat output queue with as many credits (pass 2 ran below the schedule's rate at small shapes),
and a header behind an aborted job that waits from the cycle its status beat is queued.
The RTL was frozen at commit 83e3fc4 and has changed since only for those mends (commits b389c28 and a7c023a);
each release's change is a patch on a copy of it.

<img src="doc/peipus_se_layout.png" width="420" alt="Floorplan of the routed peipus_se: SRAM macros, cells coloured by unit, slice columns, spare cells">

The picture (`make picture`, from the ECO's routed DEF of release 1.7, equal to that of commit 3c961d8) shows release 1.2 with the west edge on the left:
the ten SRAM macros, the cells coloured by unit, the slice columns of the two MAC arrays, the spare-cell groups
and, in magenta, the 15 spare cells that the release 1.2 change connected.
`make grade-picture`, `make lp-picture`, `make compact-picture` and `make bypass-picture` draw [release 1.3](doc/peipus_se_1250mhz_layout.png),
[release 1.4](doc/peipus_se_lp_layout.png), [release 1.5](doc/peipus_se_compact_layout.png) and
[release 1.6](doc/peipus_se_bypass_layout.png), the last with the 63 cells that its change added in magenta.

## Targets and results

Every column comes from release 1.7's runs, in which every configuration was laid out again with the sequencer mends, in clean clones of commit 3c961d8 (release 1.2's hand-off and release run at 9aa6cf4; commands and records in the [release notes](doc/release_notes.rst)).
The SRAMs have typical views only, so figures on their paths are estimates. Slack is in ps.

| Target | Limit | Release 1.2, 893 ps | Release 1.3, 800 ps | Release 1.4, 893 ps, low power | Release 1.5, 893 ps, compact | Release 1.6, 893 ps, plain blocks | Measured by |
|---|---|---|---|---|---|---|---|
| Setup at SS, mode `func` | 893 / 800 ps period | +40.7 | +21.0 (aim +15), `m_axis_tready` to the credits | +83.5 | +42.1 | +23.6 (aim +15), forced-scale path | sign-off `slack` |
| Hold at SS and FF, both modes | +8 ps | +36.5 SS, +14.0 FF | +34.9 SS, +13.0 FF | +33.4 SS, +14.4 FF | +33.4 SS, +14.3 FF | +33.4 SS, +14.3 FF | sign-off `slack` |
| `s_axis_tvalid` setup SS / hold FF, worst input hold FF | none | +46.5 / +21.9, `s_axis_tdata[66]` +20.0 | +25.1 / +25.1, `s_axis_tdata[1]` +21.5 | +84.7 / +24.5, `s_axis_tdata[1]` +21.2 | not run (no hand-off) | +71.0 / +24.0, `s_axis_tdata[125]` +15.0 | `make handoff-check` |
| Scan shift, mode `scan_shift` | 10 ns | +6.51 ns | +6.58 ns | +6.55 ns | +6.54 ns | +6.54 ns | sign-off `slack` |
| Port registers from the mean arrival, SS / FF | 30 ps | 16.4 / 6.9 ps | 12.5 / 7.6 ps | 14.0 / 4.9 ps | 18.5 / 6.9 ps | 18.5 / 6.9 ps | sign-off `clocks` |
| Insertion delay, SS / TT / FF | 350 ps | 329.5 / 245.5 / 199.7 ps | 311.9 / 237.2 / 195.9 ps | 330.2 / 251.3 / 205.6 ps | 323.2 / 238.8 / 196.8 ps | 323.2 / 238.8 / 196.8 ps, new register behind no gate | `make check-insertion` |
| SLVT share of cells | 32%, clock tree LVT | 2.8%, tree LVT (1,064), 742 SLVT in the scan-enable tree | 2.7%, tree LVT (921), 828 SLVT in the scan-enable tree | 0.7%, tree LVT (1,006), scan-enable tree LVT (990) | 0.5%, tree LVT (981), scan-enable tree LVT (993) | 0.5%, tree LVT (981), scan-enable tree LVT (993) | `make check-vt-mix` |
| Static IR drop per rail | 2% | 1.85% (13.0 mV) | 1.78% (12.5 mV) | 1.23% (8.6 mV) | 0.93% (6.5 mV) | 0.93% (6.5 mV) | sign-off `ir` |
| Power at the workload, TT | 72 mW (1.4, 1.5) | 98.2 mW | 108.9 mW | 65.2 mW | 64.3 mW | 64.4 mW (plain workload not run) | sign-off `power` |
| Workload cycles (14x14, 16/64/16) | 27,000 | 26,421 | 26,421 (21.1 us) | 26,421 | 26,421 | 26,421; plain block 13,601 (goal 14,000) | sign-off `bench`, goal `block_cycles_at_16_lanes` |
| Pass-2 pixel at each shape of the schedule, one column at every phase | the plan's Schedule | at its figure, every phase | at its figure, every phase | at its figure, every phase | at its figure, every phase | at its figure, every phase, plain jobs too | sign-off `bench` (`+then=pixel_rate`, `+then=phase`) |
| Scale SRAM address to projection operand | 8 cycles | 7 | 7 | 7 | 7 | 7 | `make check-scale-latency` |
| Slice registers inside their slice | all | 2,560 of 2,560 | 2,560 of 2,560 | 2,560 of 2,560 | 2,560 of 2,560 | 2,560 of 2,560 | `make check-slices` |
| Accumulate slack spread, expansion / projection | 25 ps | 12.9 / 22.5 ps | 15.9 / 16.5 ps | 18.5 / 18.4 ps | 7.2 / 16.1 ps | 7.2 / 16.1 ps | `make check-slices` |
| Starting utilization | 54% (1.2), reported | 55.4%, not met (outline fixed at RTL freeze, open) | 55.8% | 55.4% | 63.6%; 69.1% placed | release 1.5's placement, 63 cells added | `make check-floorplan` |
| Outline | 1.2's die exactly (1.3, 1.4), at most 28,000 um2 and height/width 1.28 to 1.32 (1.5) | 157.356 x 203.310 um die, LEF as before | the same, LEF equal to 1.2's | the same, LEF equal to 1.2's | 146.178 x 191.430 um die, 27,983 um2, 1.310 | release 1.5's die, LEF equal to 1.5's | sign-off goals, hand-off check |
| Cells, synthesized / placed | 98,000 | 56,002 / 73,650 | 57,015 / 75,285 | 55,821 / 73,832 | 55,821 / 74,189 | 56,071 / 74,235 | sign-off `size`, `placement` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations | M2 to M7, 0 violations | M2 to M7, 0 violations | M2 to M7, 0 violations | sign-off `routing` |
| DRC, LVS | clean | 0 in 68 of 336 windows, LVS clean | 0 in 68 of 336 windows, LVS clean | 0 in 68 of 336 windows, LVS clean | 0 in 60 of 300 windows, LVS clean | 0 in 126 of 300 windows (three draws), LVS clean | sign-off `drc`, `lvs` |
| Scan chains | full scan, 8 chains | 14,167 flops, flush passes | 14,167 flops, flush passes | 14,168 flops, flush passes | 14,168 flops, flush passes | 14,169 flops, flush passes | `make scan-flush` |
| Control outputs known after reset | none unknown | pass | pass | pass, with the records' gate assertion | pass | pass | `make -f tools/sim.mk reset-check` |
| Coverage, lines / branches | 90% | 98.8% / 98.9% | 98.8% / 98.9% | 98.8% / 98.9% | 98.8% / 98.9% | 98.8% / 98.9% | sign-off `coverage` |
| Mutants killed, all / control | 85% / 70% | 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20, and 10 of 10 of the change | sign-off `mutants`, `make bypass-mutants` |
| Spare cells | about 1% of the cells | 702 in 39 groups, 15 used | 702 in 39 groups | 702 in 39 groups | 666 in 37 groups | 666 in 37 groups, all free | spare map |
| Liberty views against the block's port slacks | within 3 ps kinder (5 ps for 1.2) | 10.2 ps kinder at `m_axis_tready` setup (SS), not met | 7.8 ps kinder at `m_axis_tready` setup (SS), not met | 12.6 ps kinder at `m_axis_tready` setup (SS), not met | not run (no hand-off) | 13.3 ps kinder at `m_axis_tready` setup (SS), not met | `make handoff-check` |
| Own checks failing on a bad input | every own check | 12 of 14; the Liberty read-back fails without its 2 faults | not run (release run stopped) | 15 of 17; the same | not run (release run stopped) | 18 of 20; the same | sign-off `faults` |

## Status

| Release | Commit | Sign-off, release run (checks passed), faults caught | Left open | Release notes |
|---|---|---|---|---|
| 1.0 | afabb24 | PASS 29, PASS 30, 13 of 13 | DRC on 68 of 336 windows | [1.0](doc/release_notes.rst#release-1-0) |
| 1.1 | 768e2ac | PASS 29, PASS 30, 14 of 14 | Liberty views beyond 3 ps at some ports | [1.1](doc/release_notes.rst#release-1-1) |
| 1.2 | 3e94420 | block PASS 29 and 30, ECO PASS 30 and 31, 14 of 14 each | Liberty views 3.69 ps kinder at `scan_in[7]`, 78 DRC windows unread | [1.2](doc/release_notes.rst#release-1-2) |
| 1.3 | 9b09baa | PASS 29, PASS 30, 16 of 16 | SLVT scan-enable tree, 2 mutants survive, 110 DRC windows unread | [1.3](doc/release_notes.rst#release-1-3-the-1-25-ghz-grade) |
| 1.4 | b09958b | PASS 29, PASS 30, 17 of 17 | SRAM saving rests on typical views, 3 mutants survive, 114 DRC windows unread | [1.4](doc/release_notes.rst#release-1-4-power-recovery-at-1-12-ghz) |
| 1.5 | a88b03f | PASS 29, PASS 30, 18 of 18 | insertion 344.6 ps (cap 350), 2 mutants survive, 150 DRC windows unread | [1.5](doc/release_notes.rst#release-1-5-smaller-outline) |
| 1.6 | 0df6db2 | PASS 30, PASS 31, 20 of 20 | insertion 344.7 ps (cap 350), plain workload power not run, 116 DRC windows unread | [1.6](doc/release_notes.rst#release-1-6-plain-blocks) |
| 1.7 | 9aa6cf4 | sign-off PASS in every configuration (1.2 block 29 and change 31, 1.3 29, 1.4 29, 1.5 29, 1.6 30); release runs FAIL on the Liberty read-back's 2 faults (1.2: 12 of 14 caught, 1.4: 15 of 17, 1.6: 18 of 20), 1.3's and 1.5's stopped | Liberty views up to 13.3 ps kinder at `m_axis_tready`, so not released; 1.2's starting utilization 55.4%; most DRC windows unread | [1.7](doc/release_notes.rst#release-1-7-the-sequencer-mends) |

Releases 1.0 to 1.6 are signed off, release 1.2 with one own aim missed (the Liberty views).
Release 1.7 carries the sequencer mends into every configuration and has SIGNOFF PASS in each configuration's sign-off,
but it is not released: the Liberty read-back now fails at `m_axis_tready`, and with it the release runs, whose two read-back faults cannot run on a passing check.
Its figures come from the runs of release 1.7 (commit 3c961d8, and 9aa6cf4 for release 1.2's change); later commits change only documents and records.
In every release the SRAM views are typical only, and dynamic IR drop and flat timing at the NPU top were not run.
`signoff/pending` holds the open items that the sign-off tracks, each with its figure.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

After the model's own tests it runs six branches side by side (`make -j 6`), each in folders of its own:
release 1.1's block (`make ci-block`), release 1.2's patched copy (`make eco-source`) with its mutants (`make ci-eco`), the grade (`make grade-ci`), release 1.4 (`make lp-ci`), release 1.5 (`make compact-ci`)
and release 1.6's patched copy (`make ci-bypass`: its sources, bench and coverage, the patched model's tests and cases, the descriptor bit check and `make bypass-mutants`).
Release 1.6's change needs release 1.5's routed block, so it runs in `make bypass-signoff`, not in CI.
The block, the grade and releases 1.4 and 1.5 run `signoff run CONFIG --only lock,design,bench,coverage` (with `mutants` for the block),
then their flow through placement, the equivalence check of the placed netlist against the RTL, `signoff run --early` and the floorplan check.
Release 1.2's copy runs `--only design,bench,coverage` and `make eco-mutants`.
The testbench and generator are locked, so every patched copy (release 1.2 and every part) also applies `eco/sequencer_mends_tests.patch`,
which adds the phase sweep and the pass-2 pixel rate; release 1.1's block runs the locked testbench alone.
On a clean clone of commit 9aa6cf4 with an empty HOME, CI passed in 25.1 minutes beside one or two sign-offs, over the 20 that CI is kept to;
release 1.2's and release 1.6's mutant runs are the longest part of it (on 3c961d8, before they ran side by side, it took 37.8 minutes beside three sign-offs).

| Target | Does |
|---|---|
| `make signoff` | release 1.1's block from RTL to GDS and views, its sign-off (`signoff/peipus_se.toml`) and own checks, then the metal-only ECO of release 1.2 on a copy (`make eco-synth`, `make eco`), its sign-off (`signoff/peipus_se_eco.toml`) and own checks (`make eco-checks`). `SIGNOFF_FLAGS` passes options such as `--record` |
| `make final views`, `make eco-paths` | release 1.1's layout and views alone, and the timing of the paths that the change made |
| `make handoff`, `make handoff-check` | the ECO's hand-off set with its manifest, after `make signoff`, and its read-back (LEF, Liberty views against the block's port slacks, netlist with each SDC). `HANDOFF_DATABASE=block` takes release 1.1's database |
| `signoff run CONFIG --release` | the release bars and every fault of the configuration |
| `make grade-TARGET`, `make lp-TARGET`, `make compact-TARGET`, `make bypass-TARGET` | any target on the 1.25 GHz grade (`flow/grade.mk`), release 1.4 (`flow/power_recovery.mk`), release 1.5 (`flow/area_recovery.mk`) or release 1.6 (`flow/bypass.mk`), each a part of `flow/part.mk` in a build folder of its own. `make bypass` builds release 1.5 and makes the change on a copy of its routed block (`flow/7_logic_eco.tcl`, `eco/gate_bypass.tcl`) |
| `make congestion-map`, `make check-slices-placement` | the global route's M6 congestion as a picture in the reports, and the lane spread estimated at placement (with a part's prefix, on that part) |
| `make drc-draws`, `make drc-coverage` | sign-off DRC draws of a GDS side by side (the grade's unless `DRC_CONFIG` and `DRC_DEF` name another), and a map of the windows none of them read |

The hand-off check of the grade and release 1.4 compares their LEF with release 1.2's SHA-256 (in `flow/part.mk`), so it also runs in a clone that built only that part. Release 1.5 defines a new site, so its LEF is compared with its own GDS only, and release 1.6's with release 1.5's SHA-256 (in `flow/bypass.mk`).
The [integration notes](doc/integration.rst) describe the hand-off sets.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator, Python 3 with NumPy
and the machine's sign-off command `signoff`, whose SIGNOFF PASS alone counts as signed off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs
are described in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | frozen RTL, testbench, reference model, cases, faults and mutants |
| `eco/`, `grade/`, `lp/`, `compact/`, `bypass/` | the changes of releases 1.2, 1.3, 1.4 and 1.6 (patches, design descriptions, mutants, the ECO script) and the design descriptions of releases 1.5 and 1.6 |
| `constraints/`, `flow/`, `scripts/` | SDC per mode and release, layout stages, own checks and the picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/`, `runs/` | plan, interface, design review, integration and release notes, run records |
| `tools/` | command lines and scripts of the tools themselves |
