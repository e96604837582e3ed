Release 1.5: macro map and global route tries
=============================================

Release 1.5 puts release 1.4 into a die of at most 28,000 um2 with a height to width ratio of 1.28
to 1.32. We counted the placement grid first. 2,627 sites of 0.054 um and 693 rows of 0.27 um give a
141.858 x 187.110 um core, and with release 1.2's margin of 2.16 um a die of 146.178 x 191.430 um
(27,982.9 um2, ratio 1.3096). At 693 rows, line buffers 0 to 2 stacked from the top edge on the
2.16 um macro grid end at y 86.4, just clear of the south memories' top at 86.16, so the pin side
of ``u_line_buffer_2`` faces open rows. The synthesized cells and macros (16,510.7 um2) start at
62.2% of this core.

Each try ran ``make compact-route`` (6 threads) from synthesis of commit 20e4828's sources with the
settings of ``flow/area_recovery.tcl`` at that try. The router stops on any global route overflow,
so a try either ends there or goes on through detailed routing. The congestion maps come from
``make compact-congestion-map``, which repeats the global route of the clock tree's DEF with the
same layers and adjustments and draws M6, the only horizontal layer over the memories. Slacks are
the layout timer's at SS on placement parasitics after the clock tree.

========  ====================================  ==============  ========================  ================  ==============
Try       Map                                   Blockages       Global route              Detailed route    Setup / hold
========  ====================================  ==============  ========================  ================  ==============
1         plan's first cut, 39.1 um depthwise   9, 1,396 um2    1 track over on M6        not run           +72.5 / +14.6
2         south memories abutted                7, 82.5 um2     no overflow               1,171 violations  +76.0 / +15.0
3         line buffer column one site east      7, 82.5 um2     no overflow               0 violations      +78.5 / +15.0
========  ====================================  ==============  ========================  ================  ==============

Try 1: the plan's first cut
---------------------------

The lane arrays took what a 38.4 um depthwise region left, but ``u_pool_scale`` may only stand where
an M5 track runs 18 nm inside its pins, every 0.864 um in x. At 38.4 um it landed 0.12 um too far
east and the floorplan stopped ("the macro columns do not fit"), so the region was set to 39.1 um
and ``u_pool_scale`` moved to x 103.194. The map kept release 1.2's two long blockages, 8.36 x 84 um
under the line buffer column between ``u_weights_projection`` and ``u_weights_reduce``, and 7.26 x
84 um east of ``u_weights_gate_expand``, 1,311 um2 of rows in all. Placement had 14,743 um2 of free
rows for 9,821 um2 of cells, a minimum density of 0.666 against the 0.70 target.

The global route brought the overflow from 17,767 tracks to one in eight extra iterations and kept
that one track to the end: M6 at x 62.70 to 63.27, y 162.45 to 163.02, on the pin side of
``u_weights_expansion``, capacity 7 and usage 8. Its nets are two bits of the weights' write data,
which cross that memory and the column to ``u_weights_depthwise``, a depthwise line buffer register
and repair buffers. The picture shows why the depthwise lanes are there: the region east of the
column was full, and part of the depthwise array stood west of ``u_weights_expansion`` (blue, top
left), where each of its nets to the line buffers' pins crosses the memory and the column on M6.

.. image:: 2026-12-25-release-1.5-try-1-layout.png
   :width: 420

.. image:: 2026-12-25-release-1.5-try-1-congestion.png
   :width: 300

Try 2: south memories abutted
-----------------------------

``u_weights_reduce`` moved west against ``u_weights_projection`` under the column, and
``u_weights_gate_expand`` east against the core edge, so both long blockages went and the gate
channel between the two gate memories grew from 15.1 to 30.7 um. The free rows rose to 16,062 um2
(minimum density 0.611), and the depthwise array now fits east of the column, with its overflow in
the gate channel. The global route ended without overflow after two extra iterations, so the
outline was adopted and the route went on. The detailed route left 1,171 violations, every one of
them at x 88.15 on M4 (1,157) and M5 (14): the pin edge of the line buffers, where the nearest M5
track ran 12 nm inside the pins. Release 1.2 met the same fault at ``u_line_buffer_3`` and
``u_pool_scale`` and cured it with a track 18 nm inside; its column happened to have one.

Try 3: line buffer column on an M5 track
----------------------------------------

The floorplan now moves the column east by whole sites until an M5 track runs 18 nm inside the line
buffers' pin edge, one site here (``u_weights_expansion`` at x 63.126, the column's pin edge at
88.206, ``u_pool_scale`` at 103.626, the depthwise region 39.09 um). The global route ended without
overflow after three extra iterations (M6 at 24.6% of its capacity over the die), and the detailed
route left no violation. The M6 map below shows the crossings over the top half of
``u_weights_expansion`` cooler than in try 1.

.. image:: 2026-12-25-release-1.5-try-3-congestion.png
   :width: 300

Hard blockages left in try 3 (82.5 um2): 16.72 x 1.59 um over ``u_weights_expansion`` and over
``u_weights_depthwise`` (the macros' 2.16 um grid leaves the strip to the core's top edge), 8.36 x
0.96 um between line buffers 2 and 1 and between 1 and 0, 8.36 x 0.24 um between ``u_weights_reduce``
and ``u_line_buffer_2``, 8.36 x 0.15 um over ``u_line_buffer_0``, and 8.36 x 1.2 um between
``u_pool_scale`` and ``u_line_buffer_3``.

Not done: no try moved a line buffer to open rows under the column. The crossing count (Release
1.5: nets across the line buffer column) gave only 28 nets through the window that the compact
core closes, and try 1's overflow stood at a memory's pin side, not at the column.
