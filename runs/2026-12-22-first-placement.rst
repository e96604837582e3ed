First placement of the full RTL
===============================

The netlist of the first synthesis went through floorplan and placement with
``make place``, and the placed design through ``make check-floorplan``,
``make equivalence`` and ``make early``. Timing is at SS in mode ``func`` with an ideal
clock, 5% OCV and 27 ps of setup uncertainty, after global placement, scan stitching,
placement repair and detailed placement.

=========================  ============================================================
Figure                     Result
=========================  ============================================================
Core                       153.20 x 199.26 um (1.30:1), 54.0% utilization at the start
Utilization after repair   58.6% (cells, taps and macros over the core)
Cells                      55,027, with 4,415 taps and end caps and 10 macros
SLVT cells                 155 (0.3%)
Worst setup slack          +41.8 ps, TNS 0
Worst hold slack           -3.9 ps (ideal clock, no hold repair before the tree)
Congestion                 a global route on M2 to M7 leaves no overflow
Scan                       8 chains of 1,689 flops, all 13,513 flops stitched
Slices                     32 lanes, 64 registers each in the expansion array and
                           96 in the projection array, placed and fixed
=========================  ============================================================

The worst paths are all in the first stage of the three requantizers, from the
requantization record into the partial products of the 32 x 16 multiply. The worst runs
through 20 cells, a select tree and a row of full adders:

.. code-block:: text

   Startpoint: u_depthwise_array.requant_record[2]$_DFFE_PP_
   Endpoint: u_depthwise_requantizer.product_00_q[12]$_DFF_P_
                                   794.99   data arrival time
                                   836.83   data required time
                                    41.83   slack (MET)

Next come the lane accumulators, such as
``u_expansion_array.lane[10].u_lane.first_q`` to ``accumulator_q[31]`` at +53.4 ps.
No path is near the 5% margin that placement was held to, so nothing was sent back to
the RTL.

Getting the placement legal
---------------------------

The slice registers are placed by the script at the west edge of their column before
global placement. The first run stacked them on the tap column that crosses expansion
lane 3, and the legality check failed. Stepping around the taps by one site still
broke the placement padding of both neighbours, so the script now keeps the padding of
both cells free.

======  ===========================================  ===================================
Run     Slice registers                              Legality check
======  ===========================================  ===================================
1       at the column's west edge                    78 registers overlap taps
2       step around taps, one site apart             78 padding faults
3       step around taps with both paddings          clean
======  ===========================================  ===================================

Projection accumulators in bit order
------------------------------------

The projection lane keeps both accumulators in one packed vector, which the netlist names
``accumulator_q[63:0]``. The first placement stacked bits 32 to 63 above bits 0 to 31,
so the upper accumulator sat away from the product bits that feed it. The slice map now
gives that vector a word width of 32, and the column interleaves ``product_q[i]``,
``accumulator_q[i]`` and ``accumulator_q[32 + i]``. The rerun (with the floorplan script
unchanged but for comments) placed with more slack, though the placer's result moves by
some tens of ps between runs anyway.

=============================  ==============  ==========  ===========
Projection column order        Worst setup     SLVT cells  Utilization
=============================  ==============  ==========  ===========
words stacked                  +41.8 ps        155         58.6%
words interleaved by bit       +68.8 ps        1,978       58.5%
=============================  ==============  ==========  ===========

Checks on the placed design
---------------------------

``make check-floorplan`` passed every item: start utilization, aspect, the orientation
and grid of the ten macros, 15 um of open rows before every pin side, a hard blockage
with no rows over each of the 9 gaps under 14 um, all 284 signal pins on their edge,
signal layers M2 to M7 with the supply pins on M8 and M9, and the chains. To see it
fail, ``u_weights_expansion`` was turned to R90 in a copy of the placed DEF: the check
reported the orientation and four overlaps and exited with 1.

The equivalence check proved the placed netlist equal to the RTL in 29 s. A first job,
which required the netlist to match the RTL whatever its X values were, ended after
11.5 minutes with no answer, because the RTL reads past the end of some registered
arrays and its memory models read X. With X taken as any value, as the reference's
findings ask, the proof closed. In a copy of the netlist with one AND2 turned into an
OR2, the same job found the difference and exited with 1.

=============================  ==========================  ==========
X of the RTL                   Verdict                     Time
=============================  ==========================  ==========
must match any value           no answer (exit 2)          11.5 min
may be any value               equivalent (exit 0)         29 s
=============================  ==========================  ==========

The early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions in both modes.

Not checked here: hold and everything that needs the clock tree, timing at FF, mode
``scan_shift`` in the flow (only sign-off's early run reads it), and the slices after
routing.
