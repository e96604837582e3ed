Release 1.6
===========

Release 1.6 is commit 0df6db2: release 1.5 with the ``JOB`` field ``gate_bypass`` for plain
blocks, made as a functional ECO on release 1.5's routed block (``signoff/peipus_se_bypass.toml``),
with release 1.2 signed off again and the 1.25 GHz grade and release 1.4 rebuilt from the same
commit.

Run
---

Three clean clones of 0df6db2, each with an empty ``build/`` (a link to a new folder under
/var/cache), started together at 07:31. At most two whole sign-offs ran at once, with up to three DRC-only draws beside them:

- release 1.2, 4 threads: ``make signoff NUM_CORES=4 SIGNOFF_FLAGS="--record -j 4"``;
- the grade and release 1.4, 3 threads: ``make grade NUM_CORES=3``, then ``make lp NUM_CORES=3``,
  to their routed DEFs only. Their configurations and DEFs are unchanged, so their sign-offs were
  not run again;
- release 1.6, 6 threads: ``make bypass-signoff NUM_CORES=6 SIGNOFF_FLAGS="--record -j 6"`` (which
  builds release 1.5 to its routed block, makes the change, signs the part off and runs its own
  checks and the mutants of the change), ``make bypass-handoff``, ``make bypass-handoff-check``
  and ``signoff run signoff/peipus_se_bypass.toml --release -j 6``.

Beside them ran CI on a clean clone of 0df6db2 (``.ci/run`` with an empty HOME) and six DRC
draws of release 1.6's GDS on the development build.

Verdicts::

    release 1.6 (6 threads)
    make bypass-signoff 07:31 to 08:51: release 1.5 built (routed DEF 14bd184e460849c3...), the change, then
    SIGNOFF PASS peipus_se_bypass: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks (insertion, Vt mix, slices, scan flush, scale latency, reset, floorplan): every one PASS
    PASS eco_mutants: 10 of 10 killed
    make bypass-handoff 08:51 to 09:06, make bypass-handoff-check 09:06 to 09:27: exit 0
      (LEF SHA-256 equal to release 1.5's, Liberty within 3 ps, none kinder, every SDC read clean)
    SIGNOFF PASS peipus_se_bypass: 31 passed; not applicable: antenna, rebuilt, levels   (release 09:27 to 10:27: faults 20/20, record 21/21)

    release 1.2 (4 threads)
    SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks of both databases: exit 0 (make signoff 07:31 to 09:55); --record wrote figures equal to the committed ones

    the grade and release 1.4 (3 threads)
    make grade 07:31 to 07:39 and make lp 07:39 to 07:46: exit 0, routed DEFs as released (below)

Routed DEFs (SHA-256):

==============================  ==================================================================  ==========================
Build                           Routed DEF                                                          Equal to
==============================  ==================================================================  ==========================
Release 1.2, block              acb15666b32d0c561f395b7e81cccb06b069b6d2d19df2a3795fe30b5ae24b57    release 1.2's
Release 1.2, ECO                36a024362359f6255c68a8f187162e751fed27cdd998658fbc2d143538805088    release 1.2's
Grade                           89114dad3df1aa7dce1b4810daecd9e53f5399875fcbe132f1d8282b4486932b    release 1.3's
Release 1.4                     d8dbcf2615ef824ae8a0f6e2b66fdcedf99b8744080655893896d83b330c839a    release 1.4's
Release 1.5                     14bd184e460849c32dda09a547990b8b46683257e259061de3c07ab0acb14057    release 1.5's
Release 1.6                     d6568123010be4aef85391494af2533e3ad151502728c6937c482ed32286f505    the development build's
==============================  ==================================================================  ==========================

Figures of release 1.6
----------------------

=============================================  =============================================================
Figure                                         Value
=============================================  =============================================================
Plain workload, SE workload                    13,601 cycles (goal 14,000), 26,421 cycles (goal 27,000)
Change (sign-off ``frozen``)                   60 cells added, 23 removed, 9 resized, 0 moved, 190 nets rerouted
Forced-scale path at the first timing          -72.0 ps at SS (layout timer), +37.4 ps at sign-off
Setup, SS / TT / FF                            +37.4 (``gate_bypass`` to ``scaled_q[14]``) / +217.6 / +277.5 ps
Hold, SS / FF, both modes                      +37.3 / +14.1 ps
Worst port                                     setup SS +107.6 ps at ``s_axis_tvalid``, hold FF +15.3 ps at ``s_axis_tdata[71]``
Insertion, SS / TT / FF                        344.7 / 254.1 / 205.0 ps (release 1.5: 344.6 / 254.1 / 204.9)
Port registers from the mean, SS / TT / FF     9.3 / 5.4 / 5.7 ps
Power at TT, workload                          63.73 mW (release 1.5: 63.72), leakage 1.39 mW
Static drop                                    0.95% VDD (6.66 mV), 0.92% VSS
SLVT                                           1.1% of 70,916 cells, clock tree 1,034 and scan-enable tree 947 cells LVT
Lane spread                                    14.2 / 15.5 ps
Coverage                                       98.8% lines, 98.9% branches
Mutants                                        26 of 30, 18 of 20 (sign-off); 10 of 10 of the change
Liberty against the block                      none kinder, harsher at most 0.81 / 0.59 / 0.48 ps
Abstract LEF                                   c07f34469158f2d9..., equal to release 1.5's
Scan chains                                    13,516 flops in 8 chains, flush passes
=============================================  =============================================================

DRC
---

Seven draws of release 1.6's GDS: the release clone's sign-off draw and seeds 1 to 6
(``make drc-draws DRC_CONFIG=signoff/peipus_se_bypass.toml DRC_DEF=... DRC_SEEDS="1 2 3"`` and
``"4 5 6"``, 2 cores each, three side by side) on the development build, whose routed DEF equals
the release's and whose GDS equals it record for record but for the date records. Each draw
reads 60 windows, and none found a violation in a judged rule::

    184 distinct windows of 300 (15 columns of 9.745 um, 20 rows of 9.572 um)
    FAIL drc_windows: 184 distinct windows fall on 183 grid positions, so the positions below hold
      the unread windows and 1 that were read
    our cells: 41, macro with our wires over it: 76, power grid and pins only, no signal wire: 15

``make drc-new-cells`` (with the change record) places the 60 added cells in 21 windows, all of
them read (after the first four draws one window, column 4 row 11 with one cell, was still
unread, and seeds 4 to 6 were drawn for it)::

    drc_new_cells: 60 new cells in 21 windows, 21 of those windows read, 0 unread (60 of 60 new cells in read windows)

The 116 unread windows lie in the 117 positions listed by ``make drc-coverage``: 41 with our
cells and 76 with our wires over a macro, 15 of them power grid and pins only.

CI
--

``.ci/run`` with an empty HOME on clean clones of 0df6db2, six branches side by side:

- beside the release 1.2 and release 1.6 sign-offs (07:50 onwards): exit 0 after 1,622 s (27.0 minutes);
- beside the release 1.6 release run only (09:58 onwards): exit 0 after 1,308 s (21.8 minutes).

Both are over the 20 minutes that CI is kept to. ``make bypass-mutants`` alone took 12.6 minutes
with five mutants side by side beside the development sign-off, against 26 minutes one after the
other.
