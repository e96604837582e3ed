Release 1.5
===========

Release 1.5 is commit a88b03f: release 1.4's function at 893 ps with the memory gates and the
records' gate, laid out again in a die of 146.178 x 191.430 um (``signoff/peipus_se_compact.toml``),
with release 1.2, the 1.25 GHz grade and release 1.4 still built and signed off from the same
commit.

Run
---

Four clean clones of a88b03f, each with an empty ``build/`` (a link to a new folder under
/var/cache), each building only its own part:

- release 1.2, 4 threads: ``make signoff NUM_CORES=4 SIGNOFF_FLAGS="--record -j 4"``;
- the grade, 3 threads: ``make grade-signoff NUM_CORES=3 SIGNOFF_FLAGS="--record -j 3"``,
  ``make grade-handoff``, ``make grade-handoff-check`` and
  ``signoff run signoff/peipus_se_1250mhz.toml --release -j 3``;
- release 1.4, 3 threads: the same with the prefix ``lp-`` and ``signoff/peipus_se_lp.toml``;
- release 1.5, 5 threads: ``make compact-signoff NUM_CORES=5 SIGNOFF_FLAGS="--record -j 5"``,
  ``make compact-handoff``, ``make compact-handoff-check`` and
  ``signoff run signoff/peipus_se_compact.toml --release -j 5``.

All four started together at 00:50. At 01:30 the machine ran out of memory: four sign-offs at
once, each holding about 6 GB with a router of 6 to 8 GB for its ``routing`` check, and the
kernel ended the router in the release 1.2 and grade runs, whose ``routing`` check then
reported ``ERROR routing 5 of 6 items passed ... openroad exited with -9``. Those two runs were
stopped and started again in the same clones once release 1.5's and release 1.4's sign-offs had
ended (grade at 01:54, release 1.2 at 02:12), with their layouts already built there, and the
release steps were run one or two at a time.

Verdicts::

    release 1.5 (5 threads)
    SIGNOFF PASS peipus_se_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks: exit 0 (make compact-signoff 00:50 to 02:10)
    make compact-handoff, make compact-handoff-check: exit 0 (02:10 to 02:48)
    SIGNOFF PASS peipus_se_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (release 02:54 to 03:59: faults 18/18, record 19/19)

    release 1.4 (3 threads)
    SIGNOFF PASS peipus_se_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks: exit 0 (make lp-signoff 00:50 to 02:40)
    make lp-handoff, make lp-handoff-check: exit 0 (02:40 to 03:20)
    release run started at 03:23 and ended by hand at 04:45, before its faults, to land on time;
    release 1.5 needs only release 1.4's sign-off and DEF

    the grade (3 threads, started again at 01:54)
    SIGNOFF PASS peipus_se_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks: exit 0 (make grade-signoff 01:54 to 03:27)
    make grade-handoff: exit 0 (03:27 to 03:48)
    make grade-handoff-check: every check PASS (03:48 to 04:15; LEF SHA-256 equal to release 1.2's)
    release run not made: it would have ended after the landing time, and release 1.5 needs only
    the grade's sign-off and DEF

    release 1.2 (4 threads, started again at 02:12)
    SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks of both databases: exit 0 (make signoff 02:12 to 04:43)

The first, held-back release steps of releases 1.4 and 1.5 were ended within five seconds of
their start and print ``ERROR size`` and ``ERROR rtl`` in those clones' logs; the release runs
above are their second starts.

Routed DEFs (SHA-256 of ``6_final.def``)::

    release 1.2, block (release 1.1)   acb15666b32d0c561f395b7e81cccb06b069b6d2d19df2a3795fe30b5ae24b57
    release 1.2, ECO                   36a024362359f6255c68a8f187162e751fed27cdd998658fbc2d143538805088
    release 1.3, the grade             89114dad3df1aa7dce1b4810daecd9e53f5399875fcbe132f1d8282b4486932b
    release 1.4                        d8dbcf2615ef824ae8a0f6e2b66fdcedf99b8744080655893896d83b330c839a
    release 1.5                        14bd184e460849c32dda09a547990b8b46683257e259061de3c07ab0acb14057

The first four equal releases 1.2, 1.3 and 1.4's records, so the scripts that release 1.5
changed (floorplan, pin placement, slices, floorplan and slice checks, part template) leave those
layouts as they were. Release 1.5's DEF, and its placed DEF, equal the development build's on
main, and the two GDS files are the same layout (``strmcmp``, no difference; the files differ only
in their header dates). ``--record`` wrote release 1.5's first rows to ``runs/signoff.csv``,
committed after the run, and left the other parts' rows unchanged.

Release 1.5
-----------

Sign-off figures (``build/signoff/peipus_se_compact/report.json``), own checks and hand-off check:

=========================================  ===============================================
Item                                       Release 1.5
=========================================  ===============================================
Die                                        146.178 x 191.430 um, 27,982.9 um2, height over
                                           width 1.3096 (goals at most 28,000, 1.28 to 1.32)
Power at TT over the workload              63.72 mW (goal 72), leakage 1.39 mW
Setup, SS                                  +101.7 ps, ``u_depthwise_array.lane[5]``
                                           ``first_q`` to ``accumulator_q[18]``
Setup, TT and FF                           +216.0 ps and +277.5 ps
Hold, SS and FF, both modes                +40.1 ps and +14.3 ps
Worst input, setup SS and hold FF          ``s_axis_tvalid`` +105.3 ps;
                                           ``s_axis_tdata[9]`` +19.1 ps
Scan shift setup, SS                       +6.57 ns
Insertion, SS, TT, FF                      344.6, 254.1, 204.9 ps; port registers within
                                           9.1, 5.3, 5.7 ps of the mean (sign-off)
Clock gates on a sink's path               3,461 pins behind none, 10,142 behind one,
                                           none behind two
SLVT                                       1.1% of 70,879 cells; clock tree 1,034 cells,
                                           all LVT; scan-enable tree 947 cells, all LVT
Static drop                                0.95% VDD (6.66 mV), 0.92% VSS
Utilization                                62.2% at the start, 67.6% placed
Cells                                      52,774 synthesized, 70,879 placed
Slices                                     0 of 2,560 outside, spreads 14.1 and 15.5 ps
Scan                                       13,515 flops in 8 chains, flush passes
Scale path                                 7 cycles
Four-state reset check                     pass
Floorplan check                            pass, outline goals, pins in order and spacing
Abstract LEF                               outline and 284 signal pins found in the GDS
Liberty, largest kinder difference         none kinder at any corner
Liberty, largest harsher difference        0.82 ps SS, 0.59 TT, 0.48 FF
Spare cells                                666 in 37 groups, all free
=========================================  ===============================================

Faults planted by the release run, each caught (18 of 18): the seventeen of release 1.4 with
release 1.5's own messages (the outline fault now widens the die by 1 um and is caught as
``FAIL  outline: die 147.178 x 191.430 um``), and ``floorplan_pins_out_of_order``, which swaps
two input pins and is caught as ``FAIL  pins: 284 pins in release 1.0's order and spacing``.

DRC
---

The release run's own draw and three more (``make -j 3 drc-draws`` with seeds 1 to 3, two threads
each, on the development build's GDS, the same layout) found no violation in a judged rule. They
read 150 distinct windows of the die's 300 (15 columns of 9.745 um by 20 rows of 9.572 um), and
``make drc-coverage`` maps the 150 unread ones: 72 hold our cells, 78 our wires over a macro, and
16 of these only the power grid and pins. Draws with seeds 4 to 6 (one thread each) were started at 02:35 and ended
by hand at 03:35 to free memory for the routing checks of three sign-offs, so they read nothing.

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of a88b03f in 787 s (13.1 minutes), with
``make ci`` running its five branches side by side (release 1.5's ``make compact-ci`` is the fifth),
while three release runs shared the machine.
