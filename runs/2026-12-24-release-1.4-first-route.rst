Release 1.4: first placement, clock tree and routes
===================================================

These are the development builds of release 1.4 in ``build/peipus_se_lp`` (``make lp``, 6 threads),
from the first power patch with the fourteen memory gates (commit 38c39da onwards) to the build
with the records' bank gate that went to sign-off (commit 6e64768). Release 1.2's figures for
comparison come from its build of the same scripts.

Memory gates in the clock tree
------------------------------

The clock tree finds fourteen gates whose gated clock reaches only SRAM clock pins, resizes them
from the RTL's ICGx1 to ICGx4 and puts each at its pin, on the arm of its half, where release
1.2 has a BUFx12. ``scripts/gate_report.tcl`` on the first clock tree (``4_cts``, slow corner,
placement parasitics):

==========================  ===============  ==============  ===================
Driver of the SRAM pin      Release 1.2      Release 1.4     Pins' arrival, 1.4
==========================  ===============  ==============  ===================
single-port memory          BUFx12, 35.0 ps  ICGx4, 52.7 ps  345 to 352 ps
line buffer (two pins)      BUFx12, 45.6 ps  ICGx4, 52.7 ps  343 to 360 ps
==========================  ===============  ==============  ===================

The gate is 17.7 ps slower than the buffer on a single-port memory and 7 ps slower on a line
buffer, where one buffer drove both pins. The branch balancing pads the other branches to the
latest one, so the target at placement rose from 344.2 ps (release 1.2) to 351.6 ps. On the
sign-off's parasitics the insertion is 334.0, 254.5 and 208.0 ps at SS, TT and FF (release 1.2
323.4, 245.9, 201.3), every sink behind at most one gate, and the memory gates take 51.9 to 53.1 ps
at SS.

Gate enables
------------

Setup at SS of every gate's enable, from the same script (routed: sign-off parasitics of the
build that went to sign-off):

==============================================  ==================  ==============  ===========
Gate                                            Placement (ideal)   Clock tree      Routed
==============================================  ==================  ==============  ===========
worst memory gate (``u_weights_reduce``)        +385.3 ps           +290.8 ps       +337.5 ps
records' gate (``u_pool_gate.u_record_gate``)   +350.8 ps           +182.3 ps       +237.1 ps
worst gate of release 1.2 (stream input slot)   +248.9 ps           +82.5 ps        +116.4 ps
==============================================  ==================  ==============  ===========

Every memory gate's enable is the port enable that already met the macro's setup, and it keeps
more than 290 ps at the clock tree. The records' enable is a register, so its path is short. No
enable needed an earlier version.

Routes
------

==========================================  =================================================
Build                                       Global route
==========================================  =================================================
memory gates, 10% reserve on M4 to M7       1 track over on M6 at (97, 179) um
memory gates, 5% reserve                    no overflow (the reserve did not set the capacity
                                            at that edge, so this was a different route, not
                                            a fix)
records' gate added, 5% reserve             1 track over on M6 at (97, 169) um
records' gate, routability-driven           no overflow with the 10% reserve, router 0
                                            violations
==========================================  =================================================

Both overflows lay in the channel at the east edge of ``u_line_buffer_0`` and ``_1``, which was
already the tightest area of release 1.2's route (118%) and the grade's (118%), where logic west
and east of the line buffer column is joined on M6. The reserve setting was dropped again, and
the part's placement is routability-driven (``place_routability_driven``), which spreads the
cells there. Release 1.2 and the grade keep their placement: release 1.2's routed DEF rebuilt
with these scripts is still ``acb15666b32d``.

Power
-----

A sign-off run of ``power`` and ``ir`` on the build with only the memory gates gave 65.3 mW
(memories 12.35 mW, registers 15.68 mW). With the records' gate the build gives 63.9 mW
(registers 14.79 mW), the figures of the release record.
