Spare cells in the base layers
==============================

The placement stage now adds 39 groups of 18 LVT spare cells (702 cells, 86.4 um2), so
that a fix after the base layers are frozen can be made in metal alone (plan, section
Spare cells). The block was built with them from commit 192e1c1 (``make final views
NUM_CORES=4``, 1.5 minutes), followed by the sign-off checks that the layout can change:

.. code-block:: sh

   signoff run signoff/peipus_se.toml --only structure,equiv,rtl,gatesim,constrained,clocks,crossings,electrical,slack,placement,routing,drc,lvs -j 4 --out build/signoff_spares

Two faults came up on the way, and both were mended before the run above.

Names
-----

The first run stopped every netlist check, because a tie cell and its net had the same
name, which the sign-off's Verilog reader refuses:

.. code-block:: text

   ERROR: Cannot add cell `\spare_grid_0_0_tie_high_0' because a signal with the same name was already created

The tie nets are now ``spare_GROUP_low_N`` and ``spare_GROUP_high_N`` (commit 6f719a4).

Hold into an SRAM
-----------------

With the spares in, the slack check failed on one endpoint at FF:

.. code-block:: text

   fail hold/func/FF: -0.000543 ns (at least 0), u_line_buffer.second_q[7][33]$_DFF_P_/QN to u_line_buffer_0.u_macro/wdata_in[33]

The flow read +20.8 ps on the same path. On the sign-off's parasitics the SRAM's clock,
which hangs on the east arm of the trunk, arrives 47.7 ps later than in the flow, and
the launching register's clock 26.2 ps later, so the sign-off sees about 21 ps less hold.
The trunk's wide wires extract near their minimum-width resistance there (integration
notes, section Clock). The five worst hold endpoints were all on ``u_line_buffer_0``,
and the release build had +3.9 ps there, so the spares only moved a path that already
had little margin. The ECO stage now repairs hold into the SRAM pins with 20 ps more
margin, by raising the hold uncertainty at their clock pins for its hold repair alone
(commit 192e1c1). That took 359 more cells (841 against 482 new, moved or resized), and
the flow's worst hold into an SRAM rose from 17.9 to 26.8 ps.

That change was made on a branch of the layout work and did not enter the main line.
There the cause was removed instead: the trunk is drawn at the default width, and the ECO
repairs on the sign-off's own extraction, so that the flow and the sign-off read the same
SRAM clock arrival (record of the hold margin in the table of runs). The figures of this
record are those of the spare build of 192e1c1.

Tied clock pins
---------------

In a first build the spare flops' clock pins were tied low. The layout tool's ``check_setup`` then
reported ``There are 66 unclocked register/latch pins`` (a test with 33 groups), which
stops the placement stage. The spare flops are therefore clocked like any register. An
early sign-off run on the placed layout with the 78 clock pins tied again
(``--early build/tied_clock/3_place.def``) passed its constraint check, so it was the
flow's own check, not the sign-off, that refused them. The clock-tree check was not run
with tied pins.

Results
-------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 22 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  crossings    2 of 2 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 355 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  rtl          7 of 7 items passed, 571 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  constrained  19 of 19 items passed, 692 s
   PASS  clocks       10 of 10 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1086 s
   SIGNOFF PARTIAL peipus_se (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, size, frozen, macros, grid, antenna, power, ir, corners, parasitics, sdc, exceptions, rebuilt, levels, goals, faults, record

The structure check flagged nothing (``0 unlisted constant outputs``, ``0 unlisted
undriven nets and pins`` and so on), so no ``[[allow]]`` entry was added. Release 1.0
figures are from its record run, the spare figures from the run above, and the flow's
figures from the logs of each build at SS for setup and over both corners for hold.

=================================  ==================  ==================
Figure                             Release 1.0         Spares, 192e1c1
=================================  ==================  ==================
Setup slack, sign-off, SS          \+36.3 ps           \+34.4 ps
Hold slack, sign-off, FF           \+3.9 ps            \+8.8 ps
Setup, flow, placement             \+72.4 ps           \+72.4 ps
Setup and hold, flow, clock tree   \+8.0, +15.0 ps     \+6.8, +15.0 ps
Setup and hold, flow, final        \+37.4, +12.6 ps    \+26.2, +12.7 ps
Clock latency, skew (sign-off)     292.7 ps, 38.1 ps   278.8 ps, 37.0 ps
Port registers from the mean, SS   22.2 ps             20.7 ps
Placed cells                       69,381              70,120
Design area, flow, final           19,023 um2          19,105 um2
Router and DRC violations          0 and 0             0 and 0
=================================  ==================  ==================

The flow's final setup figure fell by 11 ps on an input path from ``s_axis_tvalid`` into
``u_stream_in.pool_record[6]``, which carries hold buffers at both ends, and the
sign-off reads that layout 1.9 ps below the release. On the build of 192e1c1 the own checks
``check-floorplan``, ``check-vt-mix`` (SLVT 0.8% of 70,120 cells), ``check-slices``
(spreads 13.3 and 15.6 ps) and ``check-insertion`` (286.7 ps at SS, port registers within
14.7 ps of the mean) passed. The bench, coverage, mutants, power, drop, antenna and grid
checks, the scan flush and the hand-off views were not run on this build.
