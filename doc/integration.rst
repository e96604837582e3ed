Peipus-SE integration notes
===========================

Peipus-SE (``peipus_se``) is delivered as one flat ASAP7 hard macro, one instance per NPU
core, placed between the core's L1 and its MAC array.
Its die is 157.4 x 203.3 um around a core of 153.0 x 199.0 um, with the long side west,
where the two streams enter and leave.
It has one clock, ``core_clk``, at 893 ps, and one synchronous reset.
The block's function is described in the Peipus-SE plan, and its ports and packets in the
Peipus-SE interface.

.. image:: peipus_se_layout.png
   :alt: Floorplan of the routed block, with its units, SRAM macros and slice columns

The picture shows the routed block with its standard cells coloured by unit.
The ten SRAM macros stand in columns in the middle and east of the core, the expansion and
projection arrays sit in front of their weight memories with their 16 slice columns each,
and the streams enter on the west edge.

The measured figures in these notes come from the closing run, ``make signoff`` with
``--record`` in a clean clone of commit 1f82a23, which builds the layout, runs the sign-off
command and then the project's own checks, and from ``make handoff`` and
``make handoff-check`` on the same build.
Release 1.0 (commit afabb24) was built and judged the same way from a clean clone and gave
the same figures, and its hand-off set differs from that of the closing run only in the
time stamps inside the GDS.
Each table says which report it was read from.

Views
-----

``make handoff`` collects the hand-off set into ``build/peipus_se/handoff`` of a build, with a
manifest that names the commit and gives the size and SHA-256 of each file.
Nothing of it is committed, and the Makefile rebuilds it from a clean checkout.

==================================  ===============================================================
File                                Contents
==================================  ===============================================================
``peipus_se.gds``                   The full layout, with the kit's cells merged in (the SRAMs are
                                    abstracts without layout)
``peipus_se.lef``                   Abstract: outline, pins with their layers, obstructions on M1 to
                                    M7, and the supply straps on M8 and M9 as pins
``peipus_se_slow.lib``,             One timing model per corner, SS (0.63 V, 100 C), TT (0.70 V,
``_typical.lib``, ``_fast.lib``     25 C) and FF (0.77 V, 0 C), mode ``func``, each written in a
                                    session of its own, with the clock tree as minimum and maximum
                                    clock tree path arcs on ``core_clk``
``peipus_se.v``                     The routed, scan-inserted netlist, with the eight chains stitched
``peipus_se.spef``                  Parasitics extracted from the routed layout by the flow
``peipus_se_MODE_CORNER.sdc``       Stand-alone constraints for ``func`` and ``scan_shift`` at each
                                    corner (section Port timing)
``slices.tcl``, ``slice_map.tcl``   The script that places the lane registers in bit-ordered
                                    columns, and the map of the column for each lane and register
``scan_chains.txt``, ``.tsv``       Each chain's ports, length and polarity, and every flop in shift
                                    order with its polarity (section Scan)
``manifest.txt``                    Commit, state of the working tree, size and SHA-256 of each file
==================================  ===============================================================

``make handoff-check`` reads the set back with small scripts of the project, each of which
has been seen to fail on a planted fault.
On the closing run all passed:

================================  ==================================================================
Check                             Result
================================  ==================================================================
Abstract LEF against the GDS      Same outline (157.356 x 203.310 um), all 284 signal pins with
                                  their layer and position as pin shapes with their labels, VDD
                                  and VSS on M8 and M9
Liberty in a one-instance top     At SS, TT and FF, every port has its arcs and checks, and 564
                                  port slacks under the delivered ``func`` SDC agree with the
                                  block's own within 5 ps
Netlist with each delivered SDC   Both modes at every corner: no constraint that matches
                                  nothing, and ``check_setup`` clean
================================  ==================================================================

There is no Liberty view of mode ``scan_shift``.
The figures of the read-back are in the record of release 1.0 in the table of runs.

Pins
----

Signal pins are 24 nm wide and reach 84 nm into the die, on M4 on the west edge and on M5
on the south edge.
The table gives their centres, in um from the lower-left corner of the die, as read from
the routed DEF of the closing run.

==================  ==============================================  ===========  ========================
Interface           Ports                                           Edge, layer  Position (um)
==================  ==============================================  ===========  ========================
Input stream        ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,     West, M4     y 115.308 to 133.356
                    ``s_axis_tlast``, ``s_axis_tready``
Output stream       ``m_axis_tdata[127:0]``, ``m_axis_tvalid``,     West, M4     y 76.332 to 99.564
                    ``m_axis_tlast``, ``m_axis_tready``
Scan inputs         ``scan_in[7:0]``                                South, M5    x 4.236 to 4.908
Reset               ``core_rst_n``                                  South, M5    x 13.836
Interrupt, done     ``irq``, ``irq_clear``, ``done``                South, M5    x 16.524, 16.908, 17.196
Scan outputs        ``scan_out[7:0]``                               South, M5    x 33.228 to 39.756
Scan enable         ``scan_en``                                     South, M5    x 41.388
Clock               ``core_clk``                                    South, M5    x 45.324
Supply              ``VDD``, ``VSS``                                M8 and M9    Straps over the whole
                                                                                 block (section Power)
==================  ==============================================  ===========  ========================

The middle of the west edge is at y 101.655, with the input stream above it and the output
stream below.
The bits of a bus are not placed in index order, and the abstract LEF gives the position of
each pin.
The clock pin lies under the projection array, and the streams face the L1 and the MAC
array, so the block is best placed with its west edge towards them and the south edge
towards the core's clock and control.

Clock
-----

``core_clk`` enters on the south edge and reaches all flops and SRAM clock pins within the
specification's 350 ps at every corner.
The table gives the insertion delay as the project's insertion check
(``make check-insertion``) reports it on the closing run.
The check reads the flow's parasitics and takes each clock pin midway between its early
and late arrival, which leaves out the derates for on-chip variation.

======  ===================  =====================  ==============  ==========================
Corner  Latest clock pin     Register arrivals      Register mean   Port registers, farthest
                                                                    from the mean
======  ===================  =====================  ==============  ==========================
SS      300.1 ps             254.2 to 288.5 ps      271.3 ps        17.1 ps (850 registers)
TT      224.2 ps             191.2 to 215.7 ps      203.1 ps        11.0 ps
FF      180.3 ps             155.3 to 176.8 ps      164.4 ps        10.8 ps
======  ===================  =====================  ==============  ==========================

At every corner the latest pin is the clock pin of ``u_weights_depthwise``, and at SS and TT
the nine pins after it are SRAM clock pins too.
The register arrivals and their mean cover all 13,513 flops.

The sign-off command extracts its own parasitics, and on them the clock arrives later.
With the sign-off's SPEF of the same run in place of the flow's, the same check gives the
latest pin at 333.8 ps at SS, 263.1 ps at TT and 221.6 ps at FF, and the sign-off's mean
register arrival is 292.7, 228.2 and 191.8 ps.
Nearly all of the difference lies in the clock trunk.
Its wires carry a rule of five times the minimum width on M5 to M7.
The trunk net from the clock root extracts at 4.3 kohm in the sign-off's SPEF and at
1.9 kohm in the flow's.
With the platform's resistance per length, the net's wires in the DEF (149 um on M7, 82 um
on M6 and 16 um below) come to 3.2 kohm at the minimum width and 0.9 kohm at the rule's
width, before vias, so the sign-off's figure is near that of minimum-width wires.
The kit's extraction rules list a resistance for the minimum width of each layer only.
Of six other nets that were compared, five agree within 2% in resistance, and the short
net from the ``core_clk`` pin reads 198 ohm there against 147 ohm in the flow.
The integrator should plan with the later figures where the margin matters.

Ports are timed from the mean clock arrival at the block's registers, and not from the
clock pin.
The core's clock tree must therefore drive ``core_clk`` early by the block's mean insertion
delay, so that the block's registers see the same arrival as the registers of the L1 and
the MAC array.
The Liberty views carry the block's tree as minimum and maximum clock tree path arcs on
``core_clk`` for the core's timer.
The same pin carries the 100 MHz shift clock in mode ``scan_shift``.

Port timing
-----------

The project's SDC of each mode sets these port budgets, counted from the clock arrival at
the block's registers.

==============  ============================================  =============  =============
Mode            Ports                                         Input delay    Output delay
==============  ============================================  =============  =============
``func``        ``s_axis_tdata``, ``s_axis_tvalid``,          0 to 360 ps
                ``s_axis_tlast``, ``m_axis_tready``,
                ``core_rst_n``, ``irq_clear``, ``scan_en``,
                ``scan_in``
``func``        ``s_axis_tready``, ``m_axis_tdata``,                         0 to 400 ps
                ``m_axis_tvalid``, ``m_axis_tlast``,
                ``scan_out``
``func``        ``done``, ``irq``                                            0 to 450 ps
``scan_shift``  every port                                    0 to 3,000 ps  0 to 3,000 ps
==============  ============================================  =============  =============

An input budget of 360 ps means that the data reaches the input pin at most 360 ps after
the clock edge arrives at the block's registers and changes no earlier than that edge.
An output budget of 400 ps means that the data must reach the output pin 400 ps before
the next such edge and stay until that edge.

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The project's SDC finds the register nearest the mean arrival and names its clock pin as
the reference of every port delay.
The delivered SDC names no reference pin and no file of this machine.
``scripts/handoff_sdc.tcl`` reads the routed layout with the flow's SPEF at one corner,
writes the resolved constraints out, and replaces the reference pin by its arrival.
The timer takes the late arrival at a reference pin for ``-max`` delays and the early one
for ``-min`` delays, so the late arrival is added to every ``-max`` input delay and taken
from every ``-max`` output delay, and the early arrival likewise for ``-min``.
Each mode therefore has one file per corner, and every delay counts from the clock edge at
the ``core_clk`` pin.
The table gives the figures of ``make handoff`` on the closing run, in ps.

======  ==================================================  =====  =====  ======  ======  ============  =======
Corner  Reference register                                  Early  Late   In max  In min  Out max       Out min
======  ==================================================  =====  =====  ======  ======  ============  =======
SS      ``u_expansion_requantizer.product_11_q[17]``        252.8  289.9  649.9   252.8   110.1, 160.1  -252.8
TT      ``u_line_buffer.second_q[0][35]``                   188.2  218.0  578.0   188.2   182.0, 232.0  -188.2
FF      ``u_stream_out.head_data_q[93]``                    153.5  175.4  535.4   153.5   224.6, 274.6  -153.5
======  ==================================================  =====  =====  ======  ======  ============  =======

These are the ``func`` files.
The second output figure is that of ``done`` and ``irq``.
So at SS an input must arrive at most 649.9 ps after the clock edge at the ``core_clk``
pin and change no earlier than 252.8 ps after it, and an output is required 110.1 ps
before the next edge at the pin.
Midway between its early and late arrival each reference register lies at the mean
arrival of the flow's timing (271.3, 203.1 and 164.4 ps).
The ``scan_shift`` files use the same reference registers with the budget of 3,000 ps
(at SS 3,289.9 ps in, 2,710.1 ps out) and leave ``scan_en`` free, because with it held
at 1 the timer passes no rising edge through the clock gates and the flops behind them
would go untimed.

The delivered figures rest on the flow's SPEF, which is the one delivered.
On the sign-off's extraction the mean arrival is 21.4 ps later at SS, 25.1 ps at TT and
27.4 ps at FF (section Clock), and the sign-off times the ports from that.
Timed with the sign-off's parasitics, every delivered input delay would be larger and
every output delay smaller by as much.

Port registers and port slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off also checks that every register on a port path lies near its mean arrival.
It found 866 such registers in mode ``func``, and the table gives the farthest at each
corner of the closing run, against the specification's 30 ps.

======  ========  =========================================  ==========
Corner  Farthest  Register                                   Arrival
======  ========  =========================================  ==========
SS      22.2 ps   ``u_stream_in.slot[0].beat_q[1]``          314.9 ps
TT      18.1 ps   ``u_stream_in.pool_record[5]``             246.3 ps
FF      18.7 ps   ``u_stream_in.pool_record[5]``             210.5 ps
======  ========  =========================================  ==========

The insertion check, which leaves out the scan ports and measures against the nominal mean,
counts 850 port registers and gives the smaller spread of the Clock table.

The slack at the ports in mode ``func`` was read from the sign-off's timing tables of the
closing run, setup at SS and hold at FF.
For an output it is the worst slack at its pins.
For an input it is the worst slack of the endpoints whose worst path starts at that input,
and a blank cell means that no endpoint has its worst path from that input.

=================  =====  ===============  ==============
Port               Dir    Setup slack, SS  Hold slack, FF
=================  =====  ===============  ==============
``s_axis_tdata``   in     +106.7 ps        +4.0 ps
``s_axis_tvalid``  in     +62.8 ps         +10.9 ps
``s_axis_tlast``   in                      +16.2 ps
``m_axis_tready``  in     +266.1 ps        +14.1 ps
``core_rst_n``     in     +305.2 ps        +11.7 ps
``irq_clear``      in                      +14.7 ps
``scan_in``        in     +204.8 ps        +13.4 ps
``s_axis_tready``  out    +240.5 ps        +90.6 ps
``m_axis_tdata``   out    +223.0 ps        +70.2 ps
``m_axis_tvalid``  out    +223.5 ps        +97.1 ps
``m_axis_tlast``   out    +249.6 ps        +90.3 ps
``done``           out    +208.9 ps        +86.6 ps
``irq``            out    +210.1 ps        +85.2 ps
``scan_out``       out    +180.4 ps        +80.0 ps
=================  =====  ===============  ==============

Note that the input hold margin is small.
``s_axis_tdata[22]`` has +4.0 ps at FF against a minimum input delay of 0, with the 10 ps
hold uncertainty counted.
The delivered Liberty views and SDC rest on the flow's parasitics, on which the same port
has +15.7 ps at FF (+31.6 ps at SS), so they read input hold about 12 ps better than the
sign-off does.
The core should be timed against the sign-off's figure here.
The stream data must not change before the clock edge reaches the block's registers.
The worst hold slack of the block, +3.9 ps at FF, is inside it, from
``u_stream_in.slot[0].beat_q[80]`` to the write data of ``u_weights_depthwise``.

Power
-----

The block's supply pins are its VDD and VSS straps on M8 and M9, 1.6 um wide and 21.6 um
apart for each net.
The positions below were read from the routed DEF of the closing run, as strap centres in
um from the lower-left corner of the die.

=====  =====  ==========  ==================================  =========================
Layer  Net    Direction   Centres                             Length
=====  =====  ==========  ==================================  =========================
M9     VDD    vertical    x 9.36 + 21.6 k, k = 0 to 6         y 2.151 to 201.159
M9     VSS    vertical    x 6.16 + 21.6 k, k = 0 to 6         y 2.151 to 201.360
M8     VDD    horizontal  y 9.36 + 21.6 k, k = 0 to 8         x 2.160 to 155.196
M8     VSS    horizontal  y 6.16 + 21.6 k, k = 0 to 9         x 2.160 to 155.196
=====  =====  ==========  ==================================  =========================

The core's grid must connect to these straps on M8 or M9 over the full area of the block,
for example by laying M9 straps of the same nets on top of the block's.
No other net of the core may be routed on M8 or M9 over the block.

The sign-off's power check ran on the workload test (14 x 14 pixels, ``cin`` 16, ``cexp`` 64,
``cout`` 16) at TT in mode ``func``, 24.1 us at 893 ps.
Its activity comes from a simulation without cell delays, which leaves out glitch power.
The figures come from the closing run.

============================  ===========  ========
Group                         Power        Share
============================  ===========  ========
SRAM macros                   65.8 mW      69%
Registers                     15.7 mW      16%
Combinational logic           8.3 mW       9%
Clock network                 6.1 mW       6%
Block                         95.9 mW
Of the block, leakage         1.4 mW
Energy of the workload        2,309 nJ
============================  ===========  ========

The SRAM figure adds the specification's SRAM power (3.0 mW for each 256x128, 1.5 mW for
each 128x64 and 0.8 mW for the 256x32, 21.8 mW in all) to the 44.0 mW that the macros'
typical Liberty views give in the run's power table by instance.

The specification allows a static drop of 2% on each rail inside the block, counted from
the M9 pins.
The sign-off's static analysis, with ideal supplies at the seven M9 straps of each net and
the power above, gives these drops on the same run.

=====  ===============  ===========================================
Rail   Drop             Worst point
=====  ===============  ===========================================
VDD    1.87% (13.1 mV)  ``u_line_buffer_0`` at (93.53, 183.26) um
VSS    1.63% (11.4 mV)  ``u_line_buffer_2`` at (93.53, 113.76) um
=====  ===============  ===========================================

The drop in the core's grid up to the block's pins adds to these, so the two budgets must
be set together.
Dynamic drop was not analysed.

Host rules
----------

The host driver must follow the Peipus-SE interface, sections Packet order and Errors and
the status beat.
In short:

* A job is one ``JOB``, the ``LOAD`` packets, the pass-1 strips in order and then the
  pass-2 strips in order.
  The host sends pass 2 right after pass 1 and waits for nothing.
* A ``LOAD`` is held until the datapath is idle.
  For full throughput all ``LOAD`` packets come before the first ``STRIP``.
* The next ``JOB`` may follow the last strip at once.
  The block holds it until the running job's status beat has been taken.
* Each pass-2 strip gives one output packet, and each job ends with one status beat
  (tag 8'h5E in bits 127:120, error flags in bits 7:0).
  ``done`` pulses when the status beat is taken, and ``irq`` is set as well if the job
  had an error, until ``irq_clear``.
* The throughput target holds only while ``m_axis_tready`` stays high and the input
  never runs dry.
  Back-pressure stalls the block and loses nothing.

Reset
-----

``core_rst_n`` is active low and synchronous to ``core_clk``.
The block registers it once and contains no synchronizer, so the core must deliver
it already synchronized and within the input budget of the other ports.
It must stay low for at least four rising edges.
The block enters reset one edge after the first edge that samples ``core_rst_n`` low, and
leaves it one edge after the first edge that samples it high.
Any beat held inside is dropped, also an output beat that was offered but not taken.
SRAM contents survive, but the host restarts with a ``JOB`` and reloads every memory it
relies on (Peipus-SE interface, section Reset).

=================  ==============  ===========================================
Output             In reset        First cycle after reset
=================  ==============  ===========================================
``s_axis_tready``  low             may be high, and a beat may be taken in it
``m_axis_tvalid``  low             low until the first output beat
``m_axis_tlast``   low             low until the first output beat
``m_axis_tdata``   not reset       valid only with ``m_axis_tvalid``
``done``           low             low until a status beat is taken
``irq``            low             low until a job ends with an error
=================  ==============  ===========================================

``m_axis_tdata`` has no reset and is unknown after power-up until the first beat is
offered.
A four-state simulation of the RTL (``make -f tools/sim.mk reset-check``) finds no control
output unknown after reset.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
With ``scan_en`` high, the chains shift at each rising edge of ``core_clk`` at up to
100 MHz, and every clock gate inside is open.
In functional operation ``scan_en`` must be held at 0, and ``scan_in`` is ignored.
The SRAMs are not in the chains, and the block contains no memory test.
The base layers also hold spare cells for metal-only fixes, and every instance and net
of them is named ``spare_*``.
Their SDFHx1 flops are clocked but in no chain, with D, SI and SE tied low and QN
unconnected.

The chains are stitched by location, in a serpentine over vertical strips of the core
from west to east, and chain 0 covers the west of the core and chain 7 the east.
The hand-off's ``scan_chains.tsv`` lists the flops of each chain in shift order, as traced
in the delivered netlist, with the polarity of each.
The table below was read from the hand-off's ``scan_chains.txt`` and from the routed DEF
of the closing run.

=====  =====  =============  ==============  ==============================
Chain  Flops  ``scan_in``    ``scan_out``    Bit at ``scan_out``
              pin x (um)     pin x (um)
=====  =====  =============  ==============  ==============================
0      1,689  4.236          33.804          inverted
1      1,689  4.332          33.612          inverted
2      1,689  4.428          33.420          inverted
3      1,689  4.524          33.324          inverted
4      1,689  4.620          33.996          inverted
5      1,689  4.716          39.756          inverted
6      1,689  4.812          33.708          inverted
7      1,690  4.908          33.228          true
=====  =====  =============  ==============  ==============================

The chains hold 13,513 flops in all.
Every one of them is an SDFH scan flop whose only output, QN, feeds the next scan input,
so each flop inverts the bit that it passes on.
The buffers and inverters between the flops invert in pairs and change nothing.
A bit at ``scan_in[i]`` thus leaves ``scan_out[i]`` after as many edges as the chain has
flops, inverted on the chains of 1,689 flops and true on chain 7.
The value loaded into a flop is the bit shifted in, inverted once for each flop ahead of it
in the chain.
Shift patterns must therefore come from the scan-inserted netlist and the chain table.

In mode ``scan_shift`` the sign-off gives a setup slack of +6.53 ns at SS and the same hold
slack as in mode ``func`` (+3.9 ps at FF), on the closing run.
The project's scan flush simulation of the routed netlist (``make scan-flush``) passes all
eight chains on this build.

SRAM models
-----------

The SRAM macros come with abstract views and a typical timing and power view only.
The figures that rest on them are estimates:

* paths from and to the SRAMs, including the block's worst setup path at SS (+36.3 ps,
  from the read data of ``u_pool_scale``) and its worst hold path at FF (+3.9 ps, to the
  write data of ``u_weights_depthwise``), for which the SDC doubles the cell derate to
  10%,
* the clock arrival at the SRAM clock pins, the latest pins of the tree at every corner,
  which load the tree with the pin capacitance of the typical view,
* the arcs of the block's Liberty views that pass through an SRAM,
* the SRAMs' share of the block's power (65.8 mW) and both IR drop figures, whose worst
  points lie at line buffers,
* DRC and LVS, which take the SRAMs as black boxes with their LEF pins.

Status
------

On the closing run (commit 1f82a23) and on release 1.0 (commit afabb24) the sign-off
command gives
``SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``,
every own check of the project passes, and the release run gives
``SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels``.
The block is signed off.

===========================================  ======================================
Item                                         Status
===========================================  ======================================
Insertion delay at each corner               measured (section Clock)
Port register spread and port slack          measured (section Port timing)
Port delays from the clock pin               delivered per corner (section Port timing)
Block power at the workload                  measured, an estimate (section Power)
Strap pitch and offsets on M8 and M9         measured (section Power)
Static IR drop                               measured, an estimate (section Power)
Length and polarity of each scan chain       measured (section Scan)
Die size and pin positions                   measured (section Pins)
Liberty view of mode ``scan_shift``          not delivered
Dynamic IR drop                              not analysed
===========================================  ======================================
