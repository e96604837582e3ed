Runs
====

One row for each run that decided something. The rows of 2026-12-24 up to release 1.3 are of
the 1.25 GHz grade (800 ps), and from release 1.2's power split on they are at 893 ps again, for
release 1.2's ECO and releases 1.4 to 1.7. Slack is at the slow corner (SS, 0.63 V,
100 C) in mode ``func``, in ps. Before the clock tree the clock is ideal, so hold is not
yet meaningful and is left blank. The slack of synthesis is its own estimate of the
layout, and that of release 1.5's three macro map tries is the one after the clock tree, on
placement parasitics. Area is that of all cells and macros, taps included.

From release 1.2's power split on, a figure that neither the record, ``signoff.csv`` nor the
run's own reports give is marked not measured. The four rows of release 1.4's first routes are
its four builds in the order of the record, and the three rows of release 1.5's macro map are
its tries 1 to 3. The two rows of release 1.6's ECO are the first timing of the routed change and
the timing after the stage's repair round, both on the layout's own timer and extraction.
The row of the sequencer mends is release 1.2's block at its first route, and the two rows of
release 1.7 are the sign-offs of release 1.2's change and of release 1.6.

============================================  ==========  ============  ============  ============  ============  ============  ============  ============
Record                                        Date        Stage         WNS           TNS           Hold          Overflow      DRC           Area (um2)
============================================  ==========  ============  ============  ============  ============  ============  ============  ============
2026-12-22-first-synthesis.rst                2026-12-22  synthesis     \+4           0                                                       16,267
2026-12-22-first-placement.rst                2026-12-22  placement     \+42          0                           0                           17,792
2026-12-22-first-placement.rst                2026-12-22  placement     \+69          0                           0                           17,765
2026-12-22-pin-track-alignment.rst            2026-12-22  routing                                                 0             355
2026-12-22-pin-track-alignment.rst            2026-12-22  routing       \+27          0             -0.1          0             0             18,858
2026-12-23-first-signoff.rst                  2026-12-23  sign-off      \+22          0             \+8           0             0             18,807
2026-12-23-insertion-delay.rst                2026-12-23  sign-off      \+36          0             \+4           0                           18,896
2026-12-23-lane-spread.rst                    2026-12-23  sign-off      \+36          0             \+4
2026-12-23-release-1.0.rst                    2026-12-23  sign-off      \+36          0             \+4           0             0             18,894
2026-12-23-hand-off.rst                       2026-12-23  hand-off
2026-12-23-scale-latency.rst                  2026-12-23  RTL
2026-12-23-spare-cells.rst                    2026-12-23  sign-off      \+34          0             \+9           0             0             18,976
2026-12-23-metal-eco-trial.rst                2026-12-23  ECO                                                     0             0
2026-12-23-release-1.1.rst                    2026-12-23  sign-off      \+50          0             \+13          0             0
2026-12-23-liberty-cause.rst                  2026-12-23  hand-off
2026-12-23-release-1.2-eco.rst                2026-12-23  ECO           \+50          0             \+13          0             0
2026-12-23-release-1.2.rst                    2026-12-23  sign-off      \+50          0             \+13          0             0
2026-12-24-grade-first-route.rst              2026-12-24  sign-off      \+47          0             \+14          0             0             19,199
2026-12-24-grade-grid.rst                     2026-12-24  sign-off      \+34          0             \+14          0             0             19,250
2026-12-24-grade-input-stream.rst             2026-12-24  sign-off      \+27          0             \+14          0             0             19,273
2026-12-24-release-1.3.rst                    2026-12-24  sign-off      \+27          0             \+14          0             0             19,273
2026-12-24-release-1.2-power.rst              2026-12-24  sign-off      \+50          0             \+13          not measured  not measured  not measured
2026-12-24-release-1.4-first-route.rst        2026-12-24  global route  not measured  not measured  not measured  1             not measured  not measured
2026-12-24-release-1.4-first-route.rst        2026-12-24  global route  not measured  not measured  not measured  0             not measured  not measured
2026-12-24-release-1.4-first-route.rst        2026-12-24  global route  not measured  not measured  not measured  1             not measured  not measured
2026-12-24-release-1.4-first-route.rst        2026-12-24  routing       not measured  not measured  not measured  0             0             not measured
2026-12-24-release-1.4.rst                    2026-12-24  sign-off      \+89          0             \+14          0             0             19,140
2026-12-25-crossing-count.rst                 2026-12-25  routing       not measured  not measured  not measured  not measured  not measured  not measured
2026-12-25-scan-enable-gate-test.rst          2026-12-25  RTL           not measured  not measured  not measured  not measured  not measured  not measured
2026-12-25-release-1.5-floorplan.rst          2026-12-25  global route  \+73          0             \+15          1             not measured  not measured
2026-12-25-release-1.5-floorplan.rst          2026-12-25  routing       \+76          0             \+15          0             1,171         not measured
2026-12-25-release-1.5-floorplan.rst          2026-12-25  routing       \+79          0             \+15          0             0             not measured
2026-12-25-release-1.5.rst                    2026-12-25  sign-off      \+102         0             \+14          0             0             19,152
2026-12-25-release-1.6-rtl.rst                2026-12-25  RTL           not measured  not measured  not measured  not measured  not measured  not measured
2026-12-25-release-1.6-eco.rst                2026-12-25  ECO           \-72          not measured  \-8           not measured  0             not measured
2026-12-25-release-1.6-eco.rst                2026-12-25  ECO           \+29          0             \+14          not measured  0             19,154
2026-12-25-release-1.6.rst                    2026-12-25  sign-off      \+37          0             \+14          0             0             19,154
2026-12-25-sequencer-mends.rst                2026-12-25  routing       \+41          0             \+14          0             0             not measured
2026-12-25-release-1.7.rst                    2026-12-25  sign-off      \+41          0             \+14          0             0             19,422
2026-12-25-release-1.7.rst                    2026-12-25  sign-off      \+24          0             \+14          0             0             19,432
============================================  ==========  ============  ============  ============  ============  ============  ============  ============
