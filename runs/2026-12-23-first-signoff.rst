First whole sign-off from a clean checkout
==========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit d6d52b1, with ``build/``
linked to an empty folder. The flow took the RTL to GDS and the hand-off views in about
two minutes, and the sign-off command then ran every check in both modes at the SS, TT
and FF corners in ten minutes. Every check of the sign-off command passed but
``record``, which failed because ``runs/signoff.csv`` did not exist yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 181 s
   PASS  clocks       10 of 10 items passed, 398 s
   PASS  routing      6 of 6 items passed, 363 s
   PASS  drc          3 of 3 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 513 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for peipus_se: run once with --record, and commit it
   SIGNOFF FAIL peipus_se (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the project's own checks, five passed and one failed:

.. code-block:: text

   FAIL insertion slow: 355.2 ps at u_line_buffer.fresh_q[75]$_DFF_P_/CLK (limit 350), port registers within 15.1 ps of the mean (limit 30)
   PASS insertion typical: 272.1 ps at u_line_buffer.fresh_q[75]$_DFF_P_/CLK (limit 350), port registers within 8.4 ps of the mean (limit 30)
   PASS insertion fast: 223.6 ps at u_line_buffer.fresh_q[75]$_DFF_P_/CLK (limit 350), port registers within 7.0 ps of the mean (limit 30)
   PASS vt_mix: SLVT 0.4% of 68521 cells (limit 32%)
   PASS slices: 0 of 2560 registers outside their column, expansion spread 24.6 ps, projection spread 14.0 ps (limit 25 ps)
   PASS scan_flush: 0 of 8 chains wrong, 13513 flops, 1946 shifts
   PASS scale_latency: 5 cycles from the scale SRAM address register to the projection operand registers, seen on 6 of 8 reads (limit 8)

The clock tree balances every branch to the latest one, and the latest is the column
delay behind its own clock gate, so the whole tree ends about 5 ps over the limit at SS.
The sign-off command's own latency figure is the mean arrival (325 ps), which says
nothing of the latest pin. The expansion array's lane spread of 24.6 ps also passes
by less than a picosecond. Both go to the clock tree (see the record of the insertion
delay). The IR drop of 1.86% is under the 2% limit, with little to spare.

=============================  ===============  ==========
Figure                         Result           Limit
=============================  ===============  ==========
Setup slack, SS, func          +22.2 ps         0
Hold slack, FF, func           +8.2 ps          0
Setup slack, SS, scan_shift    +6,489 ps        0
Clock skew                     32.1 ps
Port registers from the mean   17.8 ps          30 ps
Latest clock pin, SS           355.2 ps         350 ps
Static IR drop                 1.86% (13.1 mV)  2%
Power at the workload          95.8 mW
Router violations, DRC         0, 0             0
Placed cells                   68,521
Utilization after routing      62.2%
Workload cycles                26,421           27,000
=============================  ===============  ==========

The SRAMs have a typical timing view only, so their paths, power and drop are estimates.
Not run in this session: the fault list (none is defined), and antenna checks, which
the kit does not define.
