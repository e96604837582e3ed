Liberty read-back: cause of the harsher and kinder ports
========================================================

The Liberty read-back of release 1.1 read some input ports up to 9.5 ps harsher than the
block on the sign-off's parasitics, and ``scan_in[7]`` 3.7 ps kinder on hold at SS. Release
1.1 put this down to clock reconvergence pessimism removal, which cannot act on a hold path
from an input port, because that path shares no clock path with its launch. We traced the
worst ports through the block, through the session that writes the view, and through the
one-instance top, on a copy of the release-1.1 build. No layout stage was run. The views
were written again (31 s for six sessions), and ``make handoff-check-liberty`` took 8
minutes at four threads, most of it in timing the block's references again. Those came
out byte for byte as before.

Cause
-----

The harsher hold came from the layout tool's joint switching of gate inputs that share a
net. The views are written in the layout tool, which by default times such inputs as
switching together and shortens their early delay. The sign-off's timer times them one at
a time. ``s_axis_tdata[25]`` reaches ``u_stream_in.header_width_q[1]`` through
``_083247_``, an AO32x1 whose A2 and A3 are both on ``net49``. With the same input slew and
load, its early delay is 25.50 ps in the block and 16.32 ps in the view's session:

.. code-block:: text

   block, sign-off parasitics, TT, hold
     44.67    1.37  291.80 v _083247_/A2 (AO32x1_ASAP7_75t_L)
     10.25   25.50  317.30 v _083247_/Y (AO32x1_ASAP7_75t_L)
                    331.47   data arrival time
                     58.39   slack (MET)

   view's session, same SPEF, TT, hold
     44.69    1.37  282.56 v _083247_/A2 (AO32x1_ASAP7_75t_L)
      9.40   16.32  298.89 v _083247_/Y (AO32x1_ASAP7_75t_L)

   report_dcalc -min in the view's session, A2 v -> Y v
     Inputs that switch together: delay -9.663, slew -2.036

   one-instance top with the view, TT, hold
                   222.05  222.05 v input external delay
     1.91   10.09    1.90  223.95 v s_axis_tdata[25] (in)
                   161.79  175.00   library hold time
                            48.95   slack (MET)

The model's hold arc is larger by exactly this delay (161.79 ps against 152.35 ps in the
block). With joint switching off, the view's session gives the block's 25.50 ps and the
top reads 152.36 ps of hold time and 58.37 ps of slack. ``s_axis_tvalid`` at SS was the
same case.

The other candidates were ruled out on these paths:

=====================================  ==========================================================
Candidate                              Evidence
=====================================  ==========================================================
Endpoints merged into one arc          ``s_axis_tdata[25]`` reaches six registers. The block and
                                       the view's session rank them alike, with
                                       ``header_width_q[1]`` worst, and the model keeps the worst
                                       at each slew, with rise and fall in tables of their own.
Derate applied twice                   The top's hold time of 161.79 ps is the table's value at
                                       the top's slews, with no derate on it. The table's
                                       zero-slew entry (161.01 ps) equals the view's own path,
                                       derated once. No SRAM lies on these paths.
View SDC against block SDC             Both have a minimum input delay of 222.05 ps (the
                                       reference register's early arrival), 10 ps of hold
                                       uncertainty, the BUFx4 driving cell and a propagated
                                       clock with no source latency.
Table interpolation                    At ``scan_in[7]`` the view's session with the top's
                                       ramps gives 163.37 ps, and the table gives 163.36 ps.
=====================================  ==========================================================

What remains
------------

The four scan inputs ``scan_in[1]``, ``[3]``, ``[6]`` and ``[7]`` keep a difference of
2.5 to 4.2 ps. Each reads harsher on setup and kinder on hold by about the same amount,
so their data simply arrive later in the top. Their nets run from the south edge to the
first buffer (9.74 fF at ``scan_in[7]``). A model pin holds that net as one capacitance.
The top's driving cell therefore sees none of its resistance, and the model then adds the
net's own delay and slew spread on top of that:

.. code-block:: text

   block, sign-off parasitics, TT, hold
                   222.05  222.05 v input external delay
     9.74   23.66   15.28  237.33 v scan_in[7] (in)
            38.72    0.00  237.33 v load_slew5190/A (BUFx4_ASAP7_75t_L)
    12.81   29.81   32.95  270.28 v load_slew5190/Y (BUFx4_ASAP7_75t_L)
                            51.32   slack (MET)

   block with an ideal 21.15 ps edge at the port, as the model sees it
     9.74   21.15    0.00  217.11 v scan_in[7] (in)
            46.91    7.72  224.84 v load_slew5190/A (BUFx4_ASAP7_75t_L)
    12.81   30.17   34.81  259.64 v load_slew5190/Y (BUFx4_ASAP7_75t_L)

   one-instance top with the view, TT, hold
                   222.05  222.05 v input external delay
     9.74   21.15    8.95  231.00 v scan_in[7] (in)
                   163.36  176.57   library hold time
                            54.42   slack (MET)

In the top, the data reach the first buffer's output 51.5 ps after the input delay, which
is 3.3 ps later than in the block (48.2 ps). The model itself reproduces the block under an
ideal edge, so we have no change to the flow that removes this. It would take a buffer
near each of these pins, which a metal-only ECO of this layout cannot add.

Fix
---

``tools/hooks/views.tcl`` sets ``set_joint_inputs 0``, and ``flow/views.tcl`` sources it
after reading the database. The hook is one of the views' stage inputs in the
``Makefile``. The read-back's comment now gives the cause of the remaining differences.
Its limits are unchanged.

Results
-------

Difference of view minus block, in ps, ``func`` views (``scan_shift`` gives the same
figures on 566 slacks):

======  =======================  =======================  ======================  =======================  ==========
Corner  Kinder, before           Kinder, after            Harsher, before         Harsher, after           Beyond 3 ps
======  =======================  =======================  ======================  =======================  ==========
SS      +3.69 scan_in[7] hold    +3.69 scan_in[7] hold    -5.49 s_axis_tvalid     -4.16 scan_in[7] setup   6 to 4
                                                          hold
TT      +3.10 scan_in[7] hold    +3.10 scan_in[7] hold    -9.45 s_axis_tdata[25]  -3.56 scan_in[7] setup   6 to 5
                                                          hold
FF      +2.89 scan_in[3] hold    +2.89 scan_in[3] hold    -7.31 s_axis_tdata[25]  -3.28 scan_in[3] setup   2 to 1
                                                          hold
======  =======================  =======================  ======================  =======================  ==========

After the fix the slacks beyond 3 ps are the setup of ``scan_in[1]``, ``[3]``, ``[6]`` and
``[7]`` at SS and TT, ``scan_in[3]`` setup at FF, and ``scan_in[7]`` hold at SS (+3.69 ps)
and TT (+3.10 ps). Every other port lies within 2 ps of the block.

Not done
--------

The aim of no view kinder than 3 ps is still missed at ``scan_in[7]`` hold at SS and TT,
for the reason above. The views were checked on the release-1.1 build only. The release-1.2
database needs the views and the Liberty read-back run again. We traced the remaining
case through the paths at TT only. At SS it shows the same pattern on the same port.
