1.25 GHz grade: input stream enables, input buffers and the clock tree
=======================================================================

The plan for the grade takes ``s_axis_tvalid`` off the slot clock-gate enables (its section
on the speed grade, and the change review's G1). We made that change as the grade's one RTL
patch for speed, and built the grade with and without it, on the same flow, to quote the
port before and after. Two layout changes came out of the same runs: input buffers at the
pins, and a looser skew bound inside the clock trees.

RTL change
----------

In release 1.2, ``accept`` (``s_axis_tvalid && ready_q``) drives ``pixel_write`` and from it
the four slot clock-gate enables. The patch decodes the enables from ``ready_q``,
``state_q`` and the write pointer, so that the target slot loads in every ready cycle and
``accept`` only sets the valid bit and moves the pointer. The locked testbench passes
unchanged on the grade's RTL (bench 15 of 15, coverage 98.8% of lines and 98.9% of
branches, the same as release 1.2's), and so does the four-state reset check. A bounded
check (``make grade-stream-in-equivalence``, 16 cycles from reset) finds ``stream_in``'s
ports and the data that its readers take equal before and after. It is not a full proof.

Input buffers at the pins
-------------------------

The grade places one buffer at each input pin, the scan inputs included, and repair leaves
the short net from the pin to that buffer alone (``port_buffers_at_pins``). The first build
with the buffers at the pins but without that guard put hold buffers on the port net of
``s_axis_tdata[0]``, ahead of its buffer, where they delayed every branch:

.. code-block:: text

   s_axis_tdata[0] -> u_stream_in.job_q[0], setup, SS
    360.00  705.68 v input external delay
     23.68  733.14 v hold8451/Y (BUFx2_ASAP7_75t_L)
     21.00  754.14 v hold8452/Y (BUFx2_ASAP7_75t_L)
     30.13  784.27 v hold17251/Y (BUFx4_ASAP7_75t_L)
     26.04  810.30 v input4/Y (BUFx6f_ASAP7_75t_L)
    ...                                   slack +8.7 ps

With the port net left alone, hold delay goes behind the buffer, on the branches that need
it.

Clock tree depth
----------------

The first build with the patch balanced every branch to 370 ps at SS, above the 350 ps
limit. The tree builder, held to 20 ps of skew inside each tree, had given the trees over
the scattered registers of two quadrants and one gated array five levels, and the branch
balancing pads every branch up to the latest. Clock tree trials on that placement
(``4_cts`` alone) gave:

=====================================  =================  ===============
Tree setting                           Deepest tree       Balanced at
=====================================  =================  ===============
skew 20 ps (release 1.2)               5 levels           370.4 ps
skew 20 ps, 30 sinks a cluster         5 levels           353.1 ps
skew 20 ps, leaf slew 60 ps            6 levels           352.9 ps
skew 20 ps, repeaters every 60 um      6 levels           370.4 ps
skew 30 ps                             4 levels           335.5 ps
=====================================  =================  ===============

The grade's trees may skew by 30 ps (``tree_max_skew``). Release 1.2 keeps 20 ps.

``s_axis_tvalid`` before and after
----------------------------------

Both builds below use the grade's flow with the changes above (``make grade-report``, with
and without the patch), timed in the layout tool on the sign-off's extraction.

=====================================================  ================  ================
Path                                                   Before (no patch) After (patch)
=====================================================  ================  ================
``s_axis_tvalid`` to ``ready_q``, setup, SS            +60.9 ps          +25.3 ps
``s_axis_tvalid`` to a slot clock-gate enable, SS      +77.7 ps          no path
``s_axis_tvalid`` worst hold, FF                       +23.0 ps          +33.2 ps
                                                       (``pass_q``)      (``pass_q``)
worst setup of the block, SS                           +43.7 ps          +25.3 ps
worst hold of the block, FF                            +14.4 ps          +14.4 ps
=====================================================  ================  ================

The change took the port off the clock gates and gave its hold 10 ps more, but it did not
gain setup. In the patched build the port's worst path runs to ``ready_q`` through 13 cells
and one 21.6 ps hold buffer, against 10 cells in the build without the patch. The patch does
not touch ``ready_q``'s logic, so the difference is in how synthesis mapped and placement
laid out the two netlists, and the plan's estimate of -42 ps for the unchanged logic did not
occur on our layouts, where the port reached +50.9 ps in the first route. Both builds meet
the aim of +15 ps at SS. We kept the change, as the plan and the change review decided, and
the release record gives the port's signed-off figures.
