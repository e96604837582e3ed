1.25 GHz grade: first route at 800 ps
======================================

We built release 1.2's RTL again at 800 ps, with release 1.2's stage scripts, its floorplan
and grid, and the grade's own constraints (``make grade-report``, eight threads). Synthesis
gave 54,243 cells and macros in 16,446 um2, a starting utilization of 54.6% in release 1.2's
core (release 1.2's synthesis: 54.2%). The routed block was then timed by
``signoff run signoff/peipus_se_1250mhz.toml --only slack,electrical,clocks,power,ir,corners,parasitics``
with its own ``--out``. This was the first placement and route of the grade, so its worst
paths set the plan for the rest.

Results
-------

=============================  ===========  ======================================================
Stage                          Setup (ps)   Note
=============================  ===========  ======================================================
placement, ideal clock         +51.0        SLVT already on 3,730 cells after placement repair
clock tree                     +21.9
global route and repair        +35.9        no overflow
routed, sign-off extraction    +47.2        hold +12.1 ps; ECO stage left setup alone
sign-off, SS                   +47.2        hold +34.4 ps SS, +13.9 ps FF, both modes
=============================  ===========  ======================================================

The plan expected release 1.2's netlist to miss by about 43 ps. The grade's own synthesis at
800 ps and the placement repair, which swaps late cells to SLVT, made up the difference: 4,024
of 71,513 cells (5.6%) were SLVT, all on data paths, and the clock tree stayed LVT.

The worst internal path ran from ``u_pool_gate.requant_record[2]`` to
``u_projection_requantizer.product_10_q[24]`` (+47.1 ps at SS), 21 cells of the scale
multiply after a 77.6 ps clock-to-output. The worst input path was ``s_axis_tlast`` to
``u_stream_in.job_q[1]`` (+47.8 ps) and the worst output ``scan_out[6]`` (+105.0 ps).
``s_axis_tvalid`` gave:

.. code-block:: text

   s_axis_tvalid -> u_stream_in.ready_q, setup, SS           +50.94 ps (10 cells, 293 ps)
   s_axis_tvalid -> u_stream_in.pass_q, hold, FF              +25.93 ps

So the input stream did not miss as the plan had estimated. Its accept logic was mapped to
SLVT on the way to ``ready_q`` (``AND2x4``, ``OA33x2``, ``AO331x1``).

Power and drop
--------------

Power at TT over the workload was 107.4 mW, with 1.43 mW of leakage (release 1.2: 97.0 mW).
The static drop failed: 2.05% on VDD at ``u_line_buffer_0`` (14.4 mV, limit 2%), 1.82% on
VSS. The line buffers draw about 8.5 mW each in 282 um2, the densest load of the block, and
their current runs along M5 and M6 to the M7 straps. The run record of the grid change
follows from here.

Not done in this run: DRC, LVS, the function checks and the own checks.
