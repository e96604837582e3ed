Release 1.4
===========

Release 1.4 is commit b09958b: release 1.2's function at 893 ps with the SRAMs' clock pins and
the records of the pool and gate unit gated for power, built again in release 1.2's outline
(``signoff/peipus_se_lp.toml``), with release 1.2 and the 1.25 GHz grade still built and signed
off from the same commit.

Run
---

Three clean clones of b09958b, each with an empty ``build/`` (a link to a new folder under
/var/cache), ran side by side, each building only its own part:

- release 1.2, 4 threads: ``make signoff NUM_CORES=4 SIGNOFF_FLAGS="--record -j 4"`` (release
  1.1's block, its own checks, the ECO and the ECO's own checks);
- the grade, 4 threads: ``make grade-signoff NUM_CORES=4 SIGNOFF_FLAGS="--record -j 4"``,
  ``make grade-handoff``, ``make grade-handoff-check`` and
  ``signoff run signoff/peipus_se_1250mhz.toml --release -j 4``;
- release 1.4, 6 threads: ``make lp-signoff NUM_CORES=6 SIGNOFF_FLAGS="--record -j 6"``,
  ``make lp-handoff``, ``make lp-handoff-check`` and
  ``signoff run signoff/peipus_se_lp.toml --release -j 6``.

Verdicts::

    release 1.2 (4 threads)
    SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks of both databases: exit 0 (make signoff 18:02 to 20:48)

    the grade (4 threads)
    SIGNOFF PASS peipus_se_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make grade-handoff, make grade-handoff-check: exit 0
    SIGNOFF PASS peipus_se_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (release: faults 16/16, record 18/18)

    release 1.4 (6 threads)
    SIGNOFF PASS peipus_se_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make lp-handoff, make lp-handoff-check: exit 0
    SIGNOFF PASS peipus_se_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (release: faults 17/17, record 18/18)

Routed DEFs (SHA-256 of ``6_final.def``)::

    release 1.2, block (release 1.1)   acb15666b32d0c561f395b7e81cccb06b069b6d2d19df2a3795fe30b5ae24b57
    release 1.2, ECO                   36a024362359f6255c68a8f187162e751fed27cdd998658fbc2d143538805088
    release 1.3, the grade             89114dad3df1aa7dce1b4810daecd9e53f5399875fcbe132f1d8282b4486932b
    release 1.4                        d8dbcf2615ef824ae8a0f6e2b66fdcedf99b8744080655893896d83b330c839a

Release 1.2's two DEFs equal those of the build of 3e94420 in release 1.2's record, and the
grade's equals release 1.3's record, so the scripts shared by the three parts (the memory gates
in the clock tree, the routability option of placement, the part template) leave both layouts
as they were. Release 1.4's DEF equals that of the development build that was signed off on
main before the release (d8dbcf26...). The DRC draws below are of the release clone's own GDS.
The sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` in the three clones equal
those committed before the run (no difference in any clone).

Release 1.4
-----------

Sign-off figures (``build/signoff/peipus_se_lp/report.json``) and own checks:

=========================================  ===============================================
Item                                       Release 1.4
=========================================  ===============================================
Power at TT over the workload              63.93 mW (goal 72), leakage 1.38 mW
Setup, SS                                  +89.2 ps, ``u_projection_requantizer``
                                           ``product_00_q[0]`` to ``sum_q[47]``
Setup, TT and FF                           +221.7 ps and +280.4 ps
Hold, SS and FF, both modes                +35.8 ps and +14.4 ps
Worst input, setup SS and hold FF          ``s_axis_tvalid`` +106.8 ps;
                                           ``s_axis_tdata[99]`` +19.5 ps
Scan shift setup, SS                       +6.57 ns
Insertion, SS, TT, FF                      334.0, 254.5, 208.0 ps; port registers within
                                           8.9, 8.8, 11.5 ps of the mean
Clock gates on a sink's path               3,467 pins behind none, 10,142 behind one,
                                           none behind two
Memory gates' own delay, SS                51.9 to 53.1 ps (ICGx4)
Worst gate enable setup, SS                +116.4 ps (a stream input slot gate);
                                           memory gates from +337.5 ps, records' gate
                                           +237.1 ps
SLVT                                       0.9% of 70,848 cells; clock tree 1,051 cells,
                                           all LVT; scan-enable tree 932 cells, all LVT
Static drop, release 1.2's grid            1.04% VDD, 1.09% VSS (7.7 mV)
Utilization                                54.2% at the start (52,784 cells and macros),
                                           62.9% placed
Cells                                      52,774 synthesized, 70,848 placed
Slices                                     0 of 2,560 outside, spreads 17.4 and 19.4 ps
Scan                                       13,515 flops in 8 chains, flush passes
Scale path                                 7 cycles
Four-state reset check                     pass
Floorplan check                            pass, exact outline
Abstract LEF                               SHA-256 equal to release 1.2's
Liberty, largest kinder difference         none kinder at any corner
Liberty, largest harsher difference        0.68 ps SS, 0.62 TT, 0.44 FF
=========================================  ===============================================

The floorplan check also prints 92.2% as the utilization after placement, counting every
placed instance of the final DEF; the sign-off's 62.9% counts the cells without fill.

Faults planted by the release run, each caught (17 of 17)::

    vt_mix_slvt_clock_buffer         'clock-tree cells not LVT: clock_center'
    vt_mix_slvt_buffers              'FAIL vt_mix: SLVT'
    floorplan_die_widened            'FAIL  outline: die'
    floorplan_unmirrored_macro       'FAIL  orientation: u_weights_reduce R0'
    slices_register_in_next_column   'outside its column: u_expansion_array.lane[5]...'
    reset_check_irq_without_reset    'irq is x'
    scale_latency_extra_stages       'FAIL scale_latency: 11 cycles'
    slices_lane_spread_loaded_lane   'FAIL slices: ... expansion spread'
    handoff_lef_pin_moved            'no pin shape of that size there in the GDS'
    handoff_liberty_arc_missing      'irq_clear has no setup arc'
    handoff_liberty_delay_slow       'done setup slack'
    scan_flush_skipped_flop          'FAIL scan_flush: 1 of 8 chains wrong'
    handoff_sdc_sources_helper       'it sources another file'
    handoff_sdc_fanout_missing       "the design rule 'set_max_fanout 24' ... is missing"
    handoff_sdc_unknown_port         "port 'irq_clr' not found"
    insertion_slow_clock_trunk       'FAIL insertion slow'
    insertion_two_gates_in_series    '2 clock gates in series before u_weights_reduce.u_macro/clk'

``make lp-handoff-check`` in the same clone: the abstract's SHA-256 equal to release 1.2's
(c8d14a0b1655..., release 1.2's file not built there, so only the checksum was compared), the
LEF's outline and 284 signal pins found in the GDS, the six Liberty views (two modes, three
corners) each with 0 of 564 (566 in scan_shift) port slacks more than 3.0 ps from the block's,
and the six delivered SDC files read clean.

Power before and after, by group (``scripts/power_breakdown.py``, release 1.2 from its run
record "Release 1.2: where the power goes"):

==========================  ===========  ===========
Group                       Release 1.2  Release 1.4
==========================  ===========  ===========
SRAM macros, views          43.97        12.43
Added per macro, limits     21.80        21.80
Registers                   15.64        14.79
Clock buffers               6.89         6.43
Clock gates                 0.01         0.07
Combinational logic         8.54         8.29
Spare cells                 0.11         0.11
Total                       96.97        63.93
==========================  ===========  ===========

The SRAM figures rest on typical-only views that charge a deselected clock edge as much as a
read, so the saving is an estimate.

A clone that built only one part
--------------------------------

Release 1.3's grade release run failed in a clone that had built only the grade. A clone of
70b5aed that ran ``make grade-signoff``, ``make grade-handoff`` and the release run gave::

    SIGNOFF FAIL peipus_se_1250mhz (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
    error handoff_lef_pin_moved: the command fails without the fault: make[1]: *** [flow/handoff.mk:128: handoff-check-lef] Error 1

``make grade-handoff-check-lef`` compared the grade's abstract with release 1.2's file, which
that clone had not built, so the command failed on the clean copy, and its message was lost
because the comparison left the shell before the log was printed. A part's abstract is now
compared with release 1.2's SHA-256, held in ``flow/part.mk``, and with release 1.2's file where
it is built. In this release both the grade's and release 1.4's clones built only their own part,
and both release runs passed (above).

DRC
---

Each draw (``signoff run signoff/peipus_se_lp.toml --only drc --seed N -j 2 --out
build/drc_draws/peipus_se_lp/seed_N`` through ``make drc-draws``, seeds 1 to 9, three, two and
four at a time in the release clone, beside the release runs) and the release run's own draw
(copied to ``seed_default``) cut the release GDS into its own windows and passed: no violation
in a judged rule, and 40,470 to 42,920 markers in the 13 rules that stock blocks break too,
which the sign-off does not judge. Each draw took about 40 minutes at two threads.

``PYTHON_EXE=/opt/eda/bin/python make drc-coverage DRC_CONFIG=signoff/peipus_se_lp.toml
DRC_DEF=build/peipus_se_lp/results/6_final.def`` over the ten draws counts 222 distinct windows
of the 336 read (67 or 68 a draw), so 114 were not read. One read window shares a grid cell
with an unread one, so 115 grid cells hold the unread windows, and the script fails on that
collision as it did for release 1.3 (it cannot tell which cell the read window covers).
Mapped against the DEF:

=========================================  =====  ==============================================
Grid cells of unread windows               Count  Where
=========================================  =====  ==============================================
our standard cells                         44     the west and north edges, the strips beside
                                                  the SRAM columns and the gate-expansion column
macro with our wires over it               63     over the weight memories and line buffers 0
                                                  to 2
our wires only, no macro                   8      the blocked strip east of
                                                  ``u_weights_gate_expand`` (column 15, rows 0
                                                  to 7)
macro abstracts only                       0
=========================================  =====  ==============================================

22 of those cells hold only the power grid and pins, with no signal wire. Every unread window
holds shapes of ours, power straps at least; as in releases 1.2 and 1.3 the draws pick windows
with many signal wires far more often than sparse ones. The grid cells (column, row; columns of
9.835 um from the west edge, rows of 9.681 um from the south edge)::

    our cells: 44: (0,0) (0,3) (0,4) (0,5) (0,7) (0,12) (0,19) (0,20) (1,20) (2,20) (4,20) (6,6)
    (7,4) (7,6) (7,8) (7,13) (7,15) (7,18) (7,20) (8,8) (8,9) (9,8) (10,8) (11,4) (11,5) (11,6)
    (11,7) (11,10) (12,0) (12,1) (12,14) (12,20) (13,0) (13,1) (13,2) (13,3) (13,4) (13,5)
    (13,6) (13,7) (13,8) (14,8) (15,8) (15,9)
    macro with our wires over it: 63: (8,0) (8,1) (8,2) (8,3) (8,4) (8,5) (8,6) (8,7) (8,12)
    (8,14) (8,15) (8,16) (8,17) (8,18) (8,19) (8,20) (9,1) (9,2) (9,4) (9,5) (9,6) (9,7) (9,10)
    (9,11) (9,12) (9,13) (9,14) (9,15) (9,16) (9,18) (9,19) (9,20) (10,0) (10,1) (10,2) (10,4)
    (10,5) (10,6) (10,7) (14,0) (14,1) (14,2) (14,3) (14,4) (14,5) (14,6) (14,12) (14,13)
    (14,14) (14,15) (14,16) (14,18) (14,19) (14,20) (15,12) (15,13) (15,14) (15,15) (15,16)
    (15,17) (15,18) (15,19) (15,20)
    our wires only: 8: (15,0) (15,1) (15,2) (15,3) (15,4) (15,5) (15,6) (15,7)
    power grid and pins only, no signal wire: 22: (14,0) (14,1) (14,2) (14,3) (14,4) (14,5)
    (14,6) (15,0) (15,1) (15,2) (15,3) (15,4) (15,5) (15,6) (15,7) (15,14) (15,15) (15,16)
    (15,17) (15,18) (15,19) (15,20)
