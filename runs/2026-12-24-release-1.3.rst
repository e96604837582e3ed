Release 1.3
===========

Release 1.3 is commit 9b09baa: the 1.25 GHz grade of release 1.2, built again at 800 ps in
release 1.2's outline (``signoff/peipus_se_1250mhz.toml``), with release 1.2 still built and
signed off by ``make signoff``. The run below was made on a clean clone of 6ecf361. Commit
9b09baa changes only fault entries of the grade's configuration and documents, so every build
input of the two commits is the same.

Run
---

In a clean clone of 6ecf361 with an empty ``build/`` (a link to a new folder under
/var/cache), at 8 threads, one step after the other:

- ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` (release 1.2: release 1.1's
  block, its own checks, the ECO and the ECO's own checks), 60 minutes;
- ``make grade-signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` (the grade from RTL to GDS
  and views, its sign-off and its own checks);
- ``make grade-handoff NUM_CORES=8`` and ``make grade-handoff-check NUM_CORES=8``;
- ``signoff run signoff/peipus_se_1250mhz.toml --release -j 8``, which failed on 7 of its 16
  faults (below);
- the same release run again, on the same build with 9b09baa checked out.

Verdicts::

    SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL peipus_se_1250mhz (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels   (release, 6ecf361)
    SIGNOFF PASS peipus_se_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (release, 9b09baa)

The first release run caught 9 of 16 faults. Six faults that run an own check with the routed
database given (``GIVEN_DATABASE=1``) stopped before the check, because the copy of the
project that the sign-off makes for a fault holds only the files that the fault names, and
the database was not among them: ``make`` found no ``6_final.odb``. The development run had
exercised these commands on a full build folder. The fault ``handoff_sdc_fanout_missing``
expected the message to name ``peipus_se_func.sdc``, while the grade's check names its own
``peipus_se_1250mhz_func.sdc``. Commit 9b09baa adds the database to those faults' files and
corrects the message, and the second release run caught 16 of 16 faults, with ``record``
passing 18 of 18 against the rows that the ``--record`` run wrote into ``runs/signoff.csv``.

Release 1.2 in this run
-----------------------

``make signoff`` exited 0, with every own check passing on both of release 1.2's databases
as in release 1.2's record (insertion 323.4, 245.9 and 201.3 ps, SLVT 0.3%, clock tree 991
cells all LVT, slices 0 of 2,560 outside with spreads of 21.4 and 12.7 ps, scan flush, scale
latency 7 cycles, the four-state reset check and the floorplan check). The routed DEFs equal
those of a build of commit 3e94420, release 1.2, at the same thread count (a clean clone of
3e94420 built with ``make final report views`` and ``make eco-synth eco`` at 8 threads)::

    SHA-256 of 6_final.def      this run (6ecf361)      build of 3e94420
    block (release 1.1)         acb15666b32d0c56...     acb15666b32d0c56...
    ECO (release 1.2)           36a024362359f625...     36a024362359f625...

Full sums: ``acb15666b32d0c561f395b7e81cccb06b069b6d2d19df2a3795fe30b5ae24b57`` and
``36a024362359f6255c68a8f187162e751fed27cdd998658fbc2d143538805088``. The grade's changes to
the shared scripts (settings that default to release 1.2's values, constraints per mode from
one setting, the input buffer step that only a grade turns on) leave release 1.2's layout
byte for byte as it was.

The grade
---------

``make grade-signoff`` built the grade from RTL to GDS and views in its own folder, signed it
off and ran its own checks, all passing:

=====================================  ===============================================================
Check                                  Result
=====================================  ===============================================================
setup, SS / TT / FF                    +27.1 / +134.9 / +191.6 ps, worst ``s_axis_tvalid`` to
                                       ``u_stream_in.ready_q``; scan shift +6.59 ns
hold, SS / TT / FF, both modes         +29.8 / +22.7 / +14.4 ps
insertion, SS / TT / FF                323.5 / 240.7 / 197.1 ps (limit 350), port registers within
                                       16.2 / 8.2 / 6.2 ps of the mean (limit 30)
Vt                                     SLVT 2.8% of 72,052 cells, clock tree 892 cells, all LVT
power at TT, workload of 21.57 us      107.8 mW, of it 1.41 mW leakage and 73.4 mW in the SRAMs
static drop                            1.80% (12.6 mV) on VDD
utilization                            54.6% at the start (54,266 cells and macros synthesized),
                                       63.3% placed with taps, fill aside
cells                                  54,266 synthesized, 72,052 placed
slices                                 0 of 2,560 outside, spreads 13.9 and 16.9 ps (limit 25)
scan                                   8 chains, 13,514 flops, flush passes
scale latency                          7 cycles (limit 8)
four-state reset check                 pass, on the grade's RTL
floorplan                              die 157.356 x 203.310 um exactly, core as release 1.2's
function                               bench 15 of 15, coverage 98.8% lines and 98.9% branches,
                                       mutants 26 of 30 and 18 of 20, gate simulation 24 of 24
=====================================  ===============================================================

The grade's routed DEF equals that of development build r4 (the run record of the input stream
change) byte for byte, SHA-256 ``89114dad3df1aa7d...``. Its GDS differs from r4's in bytes but
KLayout's layout comparison finds the two identical.

Hand-off
--------

``make grade-handoff-check`` passed: the abstract LEF against the GDS, and equal to release
1.2's line for line (the same SHA-256 as release 1.2's, ``c8d14a0b1655``); every Liberty view
of both modes at SS, TT and FF against the block's own port slacks on the sign-off's
parasitics, within 3 ps kinder, with no port more than 3 ps apart. No view is kinder than the
block at any port. The largest differences are harsher, 0.81 ps at SS (``m_axis_tdata[11]``
setup), 0.63 ps at TT (``scan_out[7]`` setup) and 0.52 ps at FF (``m_axis_tdata[80]`` setup),
the same in both modes. The netlist read every delivered SDC with nothing unmatched.
Manifest (``build/peipus_se_1250mhz/handoff``), SHA-256 first 12 characters::

    peipus_se.gds                          84852444  a9085747eaa3
    peipus_se.lef                             46965  c8d14a0b1655
    peipus_se.spef                         97516099  e915eba5e524
    peipus_se.v                             8997661  95fc613df82f
    peipus_se_fast.lib                       761605  f59abfebcace
    peipus_se_func_fast.sdc                   90211  a18cbda8e9cc
    peipus_se_func_slow.sdc                   90069  06989c658082
    peipus_se_func_typical.sdc                90211  d5586f0aec0f
    peipus_se_scan_shift_fast.lib            764003  15bea9655468
    peipus_se_scan_shift_fast.sdc             90663  36279aea10ee
    peipus_se_scan_shift_slow.lib            755235  a1f14991157a
    peipus_se_scan_shift_slow.sdc             90660  fef07aec32a2
    peipus_se_scan_shift_typical.lib         770745  3a22191d3f87
    peipus_se_scan_shift_typical.sdc          90666  9408cd52e480
    peipus_se_slow.lib                       752807  950b6196e2f2
    peipus_se_typical.lib                    768318  37a2379ed2bd
    scan_chains.tsv                         1057710  e0668439f57b
    scan_chains.txt                            2636  c4a6c4bbab58
    slice_map.tcl                              1381  27a7440164d2
    slices.tcl                                 6292  ed5c640113f3
    spare_map.tsv                             49307  0aa867259305

DRC coverage
------------

The sign-off's draw of this run and ten draws of the same layout in development (the
sign-off's own draw and ``--seed 1`` to ``--seed 9``, run three at a time with
``make drc-draws``, each with its own ``--out``) each found no violation, stock markers
aside. The development GDS and the release GDS are identical in KLayout's comparison.
``make drc-coverage`` counts 226 distinct windows of the 336 read, so 110 were not read.
One read window shares a grid cell with an unread one, so 111 grid cells hold the unread
windows (the script reports that collision as a failure, since it cannot tell which cell the
read window covers). Mapped against the DEF:

=========================================  =====  ==============================================
Grid cells of unread windows               Count  Where
=========================================  =====  ==============================================
our standard cells                         41     the west edge, the strips beside the SRAM
                                                  columns and the gate-expansion column
macro with our wires over it               62     over the weight memories and line buffers 0
                                                  to 2
our wires only, no macro                   8      the blocked strip east of
                                                  ``u_weights_gate_expand`` (column 15, rows 0
                                                  to 7)
macro abstracts only                       0
=========================================  =====  ==============================================

Every unread window holds shapes of ours, power straps at least. The draws pick windows with
many signal wires far more often than sparse ones, so the sparse windows over the SRAMs and at
the edges stay unread, as in release 1.2. The grid cells (column, row; columns of 9.835 um
from the west edge, rows of 9.681 um from the south edge) are::

    our cells: 41: (0,3) (0,4) (0,7) (0,19) (0,20) (1,19) (1,20) (2,20) (5,19) (6,6) (7,4) 
    (7,6) (7,13) (7,18) (7,20) (8,8) (8,9) (9,8) (10,8) (11,4) (11,5) (11,6) (11,7) (11,10) 
    (12,0) (12,1) (12,14) (12,16) (12,20) (13,0) (13,1) (13,2) (13,3) (13,4) (13,5) (13,6) 
    (13,7) (13,8) (14,8) (15,8) (15,9)
    macro with our wires over it: 62: (8,0) (8,1) (8,2) (8,3) (8,4) (8,5) (8,6) (8,7) (8,12) 
    (8,14) (8,15) (8,16) (8,17) (8,18) (8,19) (8,20) (9,1) (9,2) (9,4) (9,5) (9,6) (9,7) (9,10) 
    (9,11) (9,12) (9,13) (9,14) (9,15) (9,16) (9,18) (9,19) (9,20) (10,0) (10,1) (10,2) (10,4) 
    (10,6) (10,7) (14,0) (14,1) (14,2) (14,3) (14,4) (14,5) (14,6) (14,12) (14,13) (14,14) 
    (14,15) (14,16) (14,18) (14,19) (14,20) (15,12) (15,13) (15,14) (15,15) (15,16) (15,17) 
    (15,18) (15,19) (15,20)
    our wires only: 8: (15,0) (15,1) (15,2) (15,3) (15,4) (15,5) (15,6) (15,7)
