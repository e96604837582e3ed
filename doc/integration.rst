Peipus-SE integration notes
===========================

Peipus-SE (``peipus_se``) is delivered as one flat ASAP7 hard macro, one instance per NPU
core, placed between the core's L1 and its MAC array.
Its die is 157.4 x 203.3 um around a core of 153.0 x 199.0 um, with the long side west,
where the two streams enter and leave.
It has one clock, ``core_clk``, at 893 ps, and one synchronous reset.
Release 1.3 adds a grade of the same block at 800 ps, in the same site and with views of its own
(section Release 1.3: the 1.25 GHz grade), and release 1.5 the same block as release 1.4 in a
smaller site of its own, a 146.178 x 191.430 um die (section Release 1.5: a smaller site).
The block's function is described in the Peipus-SE plan, and its ports and packets in the
Peipus-SE interface.

.. image:: peipus_se_layout.png
   :alt: Floorplan of the routed block, with its units, SRAM macros and slice columns

The picture shows the routed block with its standard cells coloured by unit.
The ten SRAM macros stand in columns in the middle and east of the core, the expansion and
projection arrays sit in front of their weight memories with their 16 slice columns each,
and the streams enter on the west edge.

The measured figures in these notes come from the run of release 1.2: ``make signoff``
with ``--record`` in a clean clone of commit 3e94420, which builds release 1.1's layout,
signs it off, runs the metal-only change of release 1.2 on it and signs that off, with the
project's own checks on the change's database, and ``make handoff`` and
``make handoff-check`` on the same build (its record is in the table of runs).
The hand-off set is that of the change's database.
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
``peipus_se_scan_shift_slow.lib``,  The same for mode ``scan_shift``, with ``scan_en`` left free as
``_typical.lib``, ``_fast.lib``     in the delivered ``scan_shift`` constraints
``peipus_se.v``                     The routed, scan-inserted netlist, with the eight chains stitched
``peipus_se.spef``                  Parasitics of the routed layout, extracted as the sign-off
                                    extracts them (OpenRCX with the kit's rules), from which the
                                    timing models are written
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
``make handoff`` first copies the sign-off's own SPEF of each corner into the read-back's
folder, and the Liberty read-back times the block on those.
On the run of release 1.1 all passed:

================================  ==================================================================
Check                             Result
================================  ==================================================================
Abstract LEF against the GDS      Same outline (157.356 x 203.310 um), all 284 signal pins with
                                  their layer and position as pin shapes with their labels, VDD
                                  and VSS on M8 and M9
Liberty in a one-instance top     Both modes at SS, TT and FF: every port has its arcs and checks,
                                  and each view's port slacks under the delivered SDC lie no kinder
                                  than 5 ps and no harsher than 10 ps from the block's own on the
                                  sign-off's parasitics (at most 4.2 ps harsher and 3.7 ps kinder)
Netlist with each delivered SDC   Both modes at every corner: no constraint that matches
                                  nothing, ``check_setup`` clean, and the design rules present
================================  ==================================================================

The aim for the Liberty views is 3 ps either way, and a few ports miss it.
Release 1.1 wrote its views with the layout tool's joint switching of gate inputs that
share a net, which shortens their early delays and which the sign-off's timer does not
use, so those views read hold up to 9.5 ps harsher than the block (``s_axis_tdata[25]`` at
TT, through an AO32x1 whose A2 and A3 share one net).
The views of release 1.2 time such inputs one at a time, and every port then lies within
2 ps of the block, except four scan inputs.

``scan_in[1]``, ``[3]``, ``[6]`` and ``[7]`` have long nets inside the block (9.7 fF at
``scan_in[7]``).
A pin of the model holds its net as one capacitance, so a driver in the top sees none of
the net's resistance, and the data arrive 2.5 to 4 ps later than in the block.
Setup then reads up to 4.2 ps harsher and hold up to 3.7 ps kinder (``scan_in[7]`` at SS,
69.0 ps in the view against 65.3 ps in the block), which misses the aim of 3 ps for a view
kinder than the block.
An integrator should therefore keep 4 ps of hold margin at these four ports.
The figures are in the record of the Liberty read-back in the table of runs.

The delivered SDC of each mode states the block's design rules, to which the layout was
repaired: a maximum transition of 250 ps on data and 100 ps on the clock, and a maximum
fanout of 24.

Pins
----

Signal pins are 24 nm wide and reach 84 nm into the die, on M4 on the west edge and on M5
on the south edge.
The table gives their centres, in um from the lower-left corner of the die, as read from
the routed DEF of release 1.1.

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
(``make check-insertion``) reports it on the run of release 1.1.
The check reads the delivered SPEF, which is the sign-off's extraction of the same layout,
and takes each clock pin midway between its early and late arrival, which leaves out the
derates for on-chip variation.

======  ===================  =====================  ==============  ==========================
Corner  Latest clock pin     Register arrivals      Register mean   Port registers, farthest
                                                                    from the mean
======  ===================  =====================  ==============  ==========================
SS      323.4 ps             284.8 to 323.4 ps      315.8 ps        4.9 ps (850 registers)
TT      245.9 ps             223.3 to 245.9 ps      239.9 ps        6.3 ps
FF      201.3 ps             186.2 to 201.3 ps      195.8 ps        9.6 ps
======  ===================  =====================  ==============  ==========================

The register arrivals and their mean cover all registers, the 78 spare flops included.

Release 1.0 drew the clock trunk 0.16 um wide on M6 and M7, as measured in its GDS.
The kit's extraction rules give one width for each layer, and the sign-off's extraction
reads every wire at that width.
It read the trunk net from the clock root at 4.3 kohm, where the layout tool's own
extraction, which follows the drawn width, read 1.9 kohm, and the clock arrived 21 to
27 ps later in the sign-off than in the views of release 1.0.
Release 1.1 draws the trunk at the default width (0.032 um on M6 and M7, with double
spacing) and repeats it with a second BUFx24 in the middle band.
Both extractions now read the trunk nets alike (clock_root_clk within 1%), and the views
are written from the sign-off's own extraction, so the integrator sees the sign-off's
clock arrivals.
A wire drawn wider than the default on M2 to M7 would again be read at the default width
there, and the block has none.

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
``scripts/handoff_sdc.tcl`` reads the routed layout with the delivered SPEF at one corner,
writes the resolved constraints out, and replaces the reference pin by its arrival.
The timer takes the late arrival at a reference pin for ``-max`` delays and the early one
for ``-min`` delays, so the late arrival is added to every ``-max`` input delay and taken
from every ``-max`` output delay, and the early arrival likewise for ``-min``.
Each mode therefore has one file per corner, and every delay counts from the clock edge at
the ``core_clk`` pin.
The table gives the figures of ``make handoff`` on the run of release 1.1, in ps.

======  ==================================================  =====  =====  ======  ======  ============  =======
Corner  Reference register                                  Early  Late   In max  In min  Out max       Out min
======  ==================================================  =====  =====  ======  ======  ============  =======
SS      ``u_line_buffer.second_q[4][29]``                   290.5  341.0  701.0   290.5   59.0, 109.0   -290.5
TT      ``u_expansion_array.lane[3].u_lane.product_q[6]``   222.1  257.8  617.8   222.1   142.2, 192.2  -222.1
FF      ``u_sequencer.drain_slot[3]``                       182.9  208.8  568.8   182.9   191.2, 241.2  -182.9
======  ==================================================  =====  =====  ======  ======  ============  =======

These are the ``func`` files.
The second output figure is that of ``done`` and ``irq``.
So at SS an input must arrive at most 701.0 ps after the clock edge at the ``core_clk``
pin and change no earlier than 290.5 ps after it, and an output is required 58.97 ps
before the next edge at the pin (108.97 ps for ``done`` and ``irq``).
The reference registers lie near the mean arrival on the delivered parasitics (315.8, 239.9
and 195.8 ps), which are the sign-off's own extraction, so the delivered figures are those
that the sign-off times.
The ``scan_shift`` files use the same reference registers with the budget of 3,000 ps
and leave ``scan_en`` free, because with it held at 1 the timer passes no rising edge
through the clock gates and the flops behind them would go untimed.

Port registers and port slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off also checks that every register on a port path lies near its mean arrival,
within the specification's 30 ps. On the run of release 1.2 the farthest of 867 was 9.6 ps (sign-off figure ``port_skew_ns``), and the insertion check, which leaves out the
scan ports, finds the port registers within 5.0, 6.3 and 9.6 ps of the mean at SS, TT and FF.

The slack at the ports in mode ``func`` was read from the block reference of the Liberty
read-back (``make handoff-check``, ``handoff_check/block_port_slacks_func_*.tsv``) of the run
of release 1.2, on the sign-off's parasitics, setup at SS and hold at FF.
Each row gives the worst bit of the port.

=================  =====  ===============  ==============
Port               Dir    Setup slack, SS  Hold slack, FF
=================  =====  ===============  ==============
``s_axis_tdata``   in     +79.8 ps         +15.5 ps
``s_axis_tvalid``  in     +50.5 ps         +30.3 ps
``s_axis_tlast``   in     +56.4 ps         +30.3 ps
``m_axis_tready``  in     +131.1 ps        +31.8 ps
``core_rst_n``     in     +273.6 ps        +27.5 ps
``irq_clear``      in     +297.0 ps        +24.8 ps
``scan_in``        in     +264.3 ps        +20.5 ps
``s_axis_tready``  out    +297.7 ps        +63.6 ps
``m_axis_tdata``   out    +239.2 ps        +43.9 ps
``m_axis_tvalid``  out    +296.0 ps        +62.1 ps
``m_axis_tlast``   out    +324.0 ps        +54.0 ps
``done``           out    +288.1 ps        +47.7 ps
``irq``            out    +282.4 ps        +50.7 ps
``scan_out``       out    +180.7 ps        +67.4 ps
=================  =====  ===============  ==============

The input hold margin meets the 8 ps that flat timing at the NPU top needs.
The worst input is ``s_axis_tdata[66]`` at +15.5 ps at FF, into the register that release 1.2
added, behind three spare inverter pairs; before the change it was ``scan_in[5]`` at +20.5 ps,
which is now the second worst, against a minimum input delay of 0 with the 10 ps hold
uncertainty counted.
The worst hold slack of the block, +13.2 ps at FF in both modes, is inside it, from
``u_stream_in.slot[0].beat_q[16]`` to the write data of ``u_weights_gate_expand``.

Power
-----

The block's supply pins are its VDD and VSS straps on M8 and M9, 1.6 um wide and 21.6 um
apart for each net.
The positions below were read from the routed DEF of release 1.0, as strap centres in
um from the lower-left corner of the die; the abstract of release 1.1 has the same supply
pins, line for line.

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
The figures come from the run of release 1.1.

============================  ===========  ========
Group                         Power        Share
============================  ===========  ========
SRAM macros                   65.8 mW      68%
Registers                     15.8 mW      16%
Combinational logic           8.3 mW       9%
Clock network                 7.2 mW       7%
Block                         97.0 mW
Of the block, leakage         1.4 mW
Energy of the workload        2,334 nJ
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
VDD    1.86% (13.0 mV)  ``u_line_buffer_0`` at (93.53, 183.26) um
VSS    1.62% (11.3 mV)  ``u_line_buffer_2`` at (93.53, 113.76) um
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
  had an error or its descriptor has ``irq_on_done`` (bit 66) at 1, until ``irq_clear``.
  A driver that waits for every job by interrupt sets that bit in each ``JOB``.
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
``irq``            low             low until a job ends with an error or with ``irq_on_done``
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
Their free SDFHx1 flops are clocked but in no chain, with D, SI and SE tied low and QN
unconnected.
Release 1.2 uses one of them, ``spare_stream_in_0_SDFHx1_0``, as the register
``irq_on_done``, and it sits on chain 0 like any other flop (section Release 1.2).

The chains are stitched by location, in a serpentine over vertical strips of the core
from west to east, and chain 0 covers the west of the core and chain 7 the east.
The hand-off's ``scan_chains.tsv`` lists the flops of each chain in shift order, as traced
in the delivered netlist, with the polarity of each.
The table below was read from the hand-off's ``scan_chains.txt`` and from the routed DEF
of release 1.2.

=====  =====  =============  ==============  ==============================
Chain  Flops  ``scan_in``    ``scan_out``    Bit at ``scan_out``
              pin x (um)     pin x (um)
=====  =====  =============  ==============  ==============================
0      1,690  4.236          33.804          true
1      1,689  4.332          33.612          inverted
2      1,689  4.428          33.420          inverted
3      1,689  4.524          33.324          inverted
4      1,689  4.620          33.996          inverted
5      1,689  4.716          39.756          inverted
6      1,689  4.812          33.708          inverted
7      1,690  4.908          33.228          true
=====  =====  =============  ==============  ==============================

The chains hold 13,514 flops in all, with the register that release 1.2 added on chain 0.
Every one of them is an SDFH scan flop whose only output, QN, feeds the next scan input,
so each flop inverts the bit that it passes on.
The buffers and inverters between the flops invert in pairs and change nothing.
A bit at ``scan_in[i]`` thus leaves ``scan_out[i]`` after as many edges as the chain has
flops, inverted on the chains of 1,689 flops and true on chains 0 and 7.
The value loaded into a flop is the bit shifted in, inverted once for each flop ahead of it
in the chain.
Shift patterns must therefore come from the scan-inserted netlist and the chain table.

In mode ``scan_shift`` the sign-off gives a setup slack of +6.52 ns at SS and the same hold
slacks as in mode ``func`` (+31.1 ps at SS, +13.2 ps at FF), on the run of release 1.1.
The project's scan flush simulation of the routed netlist (``make scan-flush``) passes all
eight chains on this build.

Release 1.2
-----------

Release 1.2 changes the function in metal only, on the base layers of release 1.1.
A ``JOB`` descriptor with bit 66 (``irq_on_done``) at 1 sets ``irq`` at the edge that takes
that job's status beat, the edge at which ``done`` goes high, also when the job had no
error.
With the bit at 0 the block behaves as release 1.1, and ``irq_clear``, the set winning over
a clear in the same cycle, reset and the status beat are unchanged (Peipus-SE interface,
section Errors and the status beat).

The change uses 15 of the 702 spare cells, listed in the hand-off's spare map
(``spare_map.tsv``, column ``use``):

=================  ================================================  ==========================================
Group              Cells                                             Use
=================  ================================================  ==========================================
``stream_in_0``    SDFHx1_0                                          the register ``irq_on_done``, on chain 0
``stream_in_0``    NOR2x1_0, NAND2x1_0, INVx2_0, NAND2x1_1, INVx2_1  ``STATE_JOB_BODY`` and its complement
``stream_in_0``    INVx2_2, AOI22x1_0                                input bit inverted, load or hold mux
``stream_out_2``   INVx2_0, INVx2_1                                  hold delay of ``s_axis_tdata[66]``
``grid_3_0``       INVx2_0, INVx2_1                                  hold delay of ``s_axis_tdata[66]``
``sequencer_0``    INVx2_0, INVx2_1                                  hold delay of ``s_axis_tdata[66]``
``grid_1_0``       NAND2x1_0                                         ``head_data_q[7]`` or ``irq_on_done``
=================  ================================================  ==========================================

No cell was added, removed, moved or resized, and 32 nets were routed again.
The change's routing touches the layers M1 to M7 and the vias V1 to V6, which are new
masks, and leaves V0, V7, M8, V8, M9 and V9 as they were.
Pins, ports, outline and the clock tree are unchanged, and the abstract LEF equals release
1.1's line for line.
Chain 0 grows from 1,689 to 1,690 flops, so its bit at ``scan_out[0]`` is now true (section
Scan).
The new register is a port register of ``s_axis_tdata[66]``, whose hold at FF is +15.5 ps in
mode ``func`` and +13.0 ps in ``scan_shift``, and setup +296.6 ps at SS.
The ``irq`` register's worst paths are unchanged (setup +212.2 ps at SS from
``m_axis_tready``, hold +24.8 ps at FF from ``irq_clear``), and the new path from
``irq_on_done`` to it has +542.0 ps of setup at SS.
These figures are from ``make eco-paths`` on the release 1.2 build (``reports/eco_paths_*``),
on the sign-off's parasitics.

Release 1.3: the 1.25 GHz grade
-------------------------------

Release 1.3 adds a second grade of the block, the same function at 800 ps (1.25 GHz).
It is laid out again from release 1.2's RTL, with one patch for speed, in the same outline, so
it has a netlist, timing, power and clock arrivals of its own, and a hand-off set of its own.
The NPU takes the set that matches the clock of its cores.

=================  ======================  ===============================  ================================
``core_clk``       Set                     Built by                         Folder
=================  ======================  ===============================  ================================
893 ps (1.12 GHz)  Release 1.2             ``make signoff``, then           ``build/peipus_se/eco/handoff``
                                           ``make handoff``
800 ps (1.25 GHz)  Release 1.3, the grade  ``make grade-signoff``, then     ``build/peipus_se_1250mhz/handoff``
                                           ``make grade-handoff``
=================  ======================  ===============================  ================================

Both sets drop into the same site.
The grade has release 1.2's die of 157.356 x 203.310 um, its signal pins at the same positions
and layers and its VDD and VSS straps on M8 and M9, so sections Pins and Power hold for it as
they stand.
``make grade-handoff-check`` compares the grade's abstract LEF with release 1.2's line for line
and fails on any difference, so the core's floorplan, pin access and supply connection need not
change between the grades.
What changes is every view below the abstract.
The file names are the same in both sets (``peipus_se.lef``, ``peipus_se_slow.lib`` and so on),
so the sets are told apart by their folder and by the commit in their manifests, and every view
of one instance must come from one set.

The grade's set holds the same files as release 1.2's (section Views).
Its Liberty views are written from the grade's routed block with the grade's constraints, the
800 ps clock and the same absolute port budgets (section Port timing), and its delivered SDC
files carry the 800 ps period and the grade's own clock arrivals at the reference registers.
Its netlist has its own scan chains, so shift patterns must come from the grade's chain table
and never from release 1.2's.
In development build r4 chains 3 and 7 hold 1,690 flops and the others 1,689, so the bit at
``scan_out`` is true on chains 3 and 7, where release 1.2 has it true on chains 0 and 7.
In the grade the register ``irq_on_done`` is an ordinary flop from synthesis, so all 702 spare
cells of its spare map are free.
The Liberty read-back holds the grade's views to 3 ps kinder than the block, because each input
pin of the grade drives one buffer at the pin and no port has a long net inside the block.

The figures below come from development build r4 of the grade, which is described in the
Peipus-SE plan, section Speed grade at 1.25 GHz (release 1.3), and they are marked with it.
The release build of commit 6ecf361 has the same routed DEF byte for byte, and its sign-off and
own checks gave the same figures, so they are release 1.3's.

Clock of the grade
~~~~~~~~~~~~~~~~~~

The insertion check reports on development build r4, from the sign-off's extraction:

======  ===================  =====================  ==============  ====================  ====================
Corner  Latest clock pin     Register arrivals      Register mean   Port registers,       Run
                                                                    farthest from mean
======  ===================  =====================  ==============  ====================  ====================
SS      323.5 ps             285.8 to 322.2 ps      305.9 ps        16.2 ps               development build r4
TT      240.7 ps             219.7 to 240.4 ps      232.3 ps        8.2 ps                development build r4
FF      197.1 ps             181.1 to 197.1 ps      189.6 ps        6.2 ps                development build r4
======  ===================  =====================  ==============  ====================  ====================

Every pin is within the specification's 350 ps, and the latest pins are SRAM clock pins
(``u_weights_projection`` at SS and TT, ``u_line_buffer_1`` at FF).
The grade's mean arrival is about 10 ps earlier at SS than release 1.2's (315.8 ps), so the core's
tree must drive ``core_clk`` early by the mean of the grade that it instantiates.
The grade's Liberty views and delivered SDC carry its own arrivals for that.
The sign-off's port skew check finds the 865 port registers, scan ports included, within 18.4 ps
of the mean at SS (development build r4).

Timing of the grade
~~~~~~~~~~~~~~~~~~~

===================  ============================================  ====================
Check                Slack                                         Run of the grade
===================  ============================================  ====================
Setup, SS            +27.1 ps, ``s_axis_tvalid`` to                development build r4
                     ``u_stream_in.ready_q``
Setup, TT and FF     +134.9 ps and +191.6 ps                       development build r4
Hold, SS             +29.8 ps                                      development build r4
Hold, FF             +14.4 ps in both modes                        development build r4
===================  ============================================  ====================

The worst setup path of the grade starts at an input port, so ``s_axis_tvalid`` is the port with
the least margin, as in release 1.2.
The slack of each port, setup at SS and hold at FF, comes from the block reference of the
grade's Liberty read-back, ``make grade-handoff-check``, which in the release run found every view
within 3 ps of the block at every port, corner and mode, and none kinder (release record of
release 1.3).

Power of the grade
~~~~~~~~~~~~~~~~~~

The sign-off's power check ran the workload test at TT in mode ``func``, 21.57 us at 800 ps, with
the same activity source as release 1.2's.
The SRAM figure adds the grade's SRAM power of the limits (3.35 mW for each 256x128, 1.68 mW for
each 128x64 and 0.90 mW for the 256x32, 24.4 mW in all, the specification's figures scaled by
893/800) to what the macros' typical Liberty views give.

============================  ===========  ===========  ====================
Group                         Grade        Release 1.2  Run of the grade
============================  ===========  ===========  ====================
SRAM macros                   73.4 mW      65.8 mW      development build r4
Registers                     17.5 mW      15.8 mW      development build r4
Combinational logic           9.8 mW       8.3 mW       development build r4
Clock network                 7.1 mW       7.2 mW       development build r4
Block                         107.8 mW     97.0 mW      development build r4
Of the block, leakage         1.41 mW      1.4 mW       development build r4
Energy of the workload        2,325 nJ     2,334 nJ     development build r4
============================  ===========  ===========  ====================

The grade draws about 11% more power for the same work in less time, and the energy of a job is
the same within 0.4%.
Leakage is that of release 1.2, because SLVT, which leaks about ten times as much as LVT, is on
2.8% of the grade's cells.

The static drop inside the grade, counted from the M9 pins as for release 1.2:

=====  ===============  ===========================================  ====================
Rail   Drop             Worst point                                  Run
=====  ===============  ===========================================  ====================
VDD    1.80% (12.6 mV)  ``u_line_buffer_0`` at (93.53, 183.26) um    development build r4
VSS    1.63% (11.4 mV)  ``u_line_buffer_2`` at (93.53, 113.76) um    development build r4
=====  ===============  ===========================================  ====================

With release 1.2's grid the grade dropped 2.05% in its first route, so its grid has M5 straps at twice the density
over the SRAMs, below the supply pins, which stay as they are.
The core's grid carries the grade's higher current up to those pins, and its drop adds to the
figures above, so the budget of the two levels must be set for the grade's current.

The figures of this section rest on the SRAMs' typical-only views and are estimates, as for
release 1.2 (section SRAM models).
Not yet run on the grade's layout: DRC, LVS, antennas, the gate-level simulation, equivalence and
the hand-off read-back.

Release 1.4: power recovery at 1.12 GHz
---------------------------------------

Release 1.4 is release 1.2's function at 893 ps with the SRAMs' clock pins gated in their idle
cycles and one register bank gated, laid out again in the same site, so that it can take
release 1.2's place at a lower power.
Port behaviour is the same cycle for cycle, and the locked testbench passes on it unchanged.

=================  ======================  ===============================  ================================
``core_clk``       Set                     Built by                         Folder
=================  ======================  ===============================  ================================
893 ps (1.12 GHz)  Release 1.2             ``make signoff``, then           ``build/peipus_se/eco/handoff``
                                           ``make handoff``
893 ps (1.12 GHz)  Release 1.4, low power  ``make lp-signoff``, then        ``build/peipus_se_lp/handoff``
                                           ``make lp-handoff``
800 ps (1.25 GHz)  Release 1.3, the grade  ``make grade-signoff``, then     ``build/peipus_se_1250mhz/handoff``
                                           ``make grade-handoff``
=================  ======================  ===============================  ================================

Release 1.4 has release 1.2's die of 157.356 x 203.310 um, its signal pins and its VDD and VSS
straps on M8 and M9, and ``make lp-handoff-check`` finds its abstract LEF equal to release 1.2's
line for line, so sections Pins and Power hold for it.
Its set holds the same files as release 1.2's (section Views), each written from release 1.4's
own routed block, and every view of one instance must come from one set.
Its netlist has its own scan chains: chains 2, 5 and 7 hold 1,690 flops and the others 1,689, in
all 13,515, one more than release 1.2 (the enable register of the records' gate), so shift
patterns must come from its own chain table.
Its spare map lists 702 spare cells, all free.

The figures below come from the sign-off run and the own checks of the release build of release
1.4, and they are marked "release".

Power of release 1.4
~~~~~~~~~~~~~~~~~~~~

The sign-off's power check ran the workload test at TT in mode ``func``, as for release 1.2.

============================  ===========  ===========  ========
Group                         Release 1.4  Release 1.2  Run
============================  ===========  ===========  ========
SRAM macros                   34.2 mW      65.8 mW      release
Registers                     14.8 mW      15.6 mW      release
Combinational logic           8.3 mW       8.5 mW       release
Clock network                 6.5 mW       6.9 mW       release
Block                         63.9 mW      97.0 mW      release
Of the block, leakage         1.38 mW      1.38 mW      release
Energy of the workload        1,539 nJ     2,334 nJ     release
============================  ===========  ===========  ========

The SRAM figure includes the 21.8 mW that the limits add for the macros, as for release 1.2.
The saving of 31.5 mW on the SRAMs rests on their typical-only views, which charge a deselected
clock edge as much as a read.
A compiled memory spends little on a deselected edge, so with real memories the saving would be
smaller, and the figure is an estimate (section SRAM models).

The static drop inside release 1.4, counted from the M9 pins with release 1.2's grid:

=====  ===============  ===========================================  ========
Rail   Drop             Worst point                                  Run
=====  ===============  ===========================================  ========
VDD    1.04% (7.3 mV)   ``clock_east`` at (123.28, 101.79) um        release
VSS    1.09% (7.7 mV)   ``clock_east`` at (123.28, 101.52) um        release
=====  ===============  ===========================================  ========

Release 1.2 drops 1.86% on VDD.

Clock of release 1.4
~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is driven by a clock gate (ICGx4) where release 1.2 has a BUFx12, and no clock
pin has more than one gate before it.

======  ===================  ==============  ====================  ========
Corner  Latest clock pin     Register mean   Port registers,       Run
                                             farthest from mean
======  ===================  ==============  ====================  ========
SS      334.0 ps             322.3 ps        8.9 ps                release
TT      254.5 ps             244.0 ps        8.8 ps                release
FF      208.0 ps             198.5 ps        11.5 ps               release
======  ===================  ==============  ====================  ========

The mean arrival at SS is 6.5 ps later than release 1.2's (315.8 ps), so a core that swaps release
1.2 for release 1.4 must take the arrivals of release 1.4's views and delivered SDC.

Timing of release 1.4
~~~~~~~~~~~~~~~~~~~~~

===================  ============================================  ========
Check                Slack                                         Run
===================  ============================================  ========
Setup, SS            +89.2 ps, inside the projection requantizer   release
Setup, TT and FF     +221.7 ps and +280.4 ps                       release
Hold, SS             +35.8 ps                                      release
Hold, FF             +14.4 ps in both modes                        release
Worst input, SS      +106.8 ps setup at ``s_axis_tvalid``          release
===================  ============================================  ========

Every port's slack comes from the block reference of the Liberty read-back, ``make lp-handoff-check``.
The worst input at FF is ``s_axis_tdata[99]`` with +19.5 ps of hold, and ``s_axis_tvalid`` has
+106.8 ps of setup at SS and +23.0 ps of hold at FF.
Each input pin drives one buffer at the pin, as in the grade, and the read-back found every view
of both modes within 3 ps of the block at every port and corner, none kinder, with the largest
harsher difference 0.68 ps at SS, 0.62 ps at TT and 0.44 ps at FF.

Release 1.5: a smaller site
---------------------------

Release 1.5 is release 1.4 laid out again in a smaller site, for cores that can give the block
less room: the same function, ports, clock, modes and port budgets, and the same power goal, in
a die of 146.178 x 191.430 um (27,983 um2, 12.5% below release 1.2's).
Port behaviour is release 1.4's cycle for cycle, and the locked testbench passes on it unchanged.
It does not drop into release 1.2's site: the die, the pin coordinates and the supply straps all
move, and its abstract defines a new site.

=================  ======================  ===============================  =====================================
``core_clk``       Set                     Built by                         Folder
=================  ======================  ===============================  =====================================
893 ps (1.12 GHz)  Release 1.5, compact    ``make compact-signoff``, then   ``build/peipus_se_compact/handoff``
                                           ``make compact-handoff``
=================  ======================  ===============================  =====================================

Take this set only for a site of release 1.5's size. Its files are those of release 1.2's set
(section Views), each written from release 1.5's own routed block, and every view of one
instance must come from one set. Its scan chains are release 1.4's in length (13,515 flops in
8 chains) but stitched on its own placement, so shift patterns must come from its own chain
table. Its spare map lists 666 spare cells in 37 groups, all free.
The figures below come from the sign-off run and the own checks of release 1.5's release build
and are marked "release".

Pins of release 1.5
~~~~~~~~~~~~~~~~~~~

The pins keep their edges, layers, sizes and order, and their spacing along each edge.
The west edge's cluster moved down by 5.952 um with the middle of the edge (now y 95.715), and the
south edge's stays at its west end.

==================  ==============================================  ===========  ========================
Interface           Ports                                           Edge, layer  Position (um)
==================  ==============================================  ===========  ========================
Input stream        ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,     West, M4     y 109.356 to 127.404
                    ``s_axis_tlast``, ``s_axis_tready``
Output stream       ``m_axis_tdata[127:0]``, ``m_axis_tvalid``,     West, M4     y 70.380 to 93.612
                    ``m_axis_tlast``, ``m_axis_tready``
Scan inputs         ``scan_in[7:0]``                                South, M5    x 4.236 to 4.908
Reset               ``core_rst_n``                                  South, M5    x 13.836
Interrupt, done     ``irq``, ``irq_clear``, ``done``                South, M5    x 16.524, 16.908, 17.196
Scan outputs        ``scan_out[7:0]``                               South, M5    x 33.228 to 39.756
Scan enable         ``scan_en``                                     South, M5    x 41.388
Clock               ``core_clk``                                    South, M5    x 45.324
==================  ==============================================  ===========  ========================

The abstract LEF gives the position of each bit. ``s_axis_tvalid`` is at y 113.292 and
``m_axis_tvalid`` at y 91.884.

Power of release 1.5
~~~~~~~~~~~~~~~~~~~~

The supply pins are straps 1.6 um wide with release 1.2's pitch and offsets from the core's
corner, on the smaller die:

=====  =====  ==========  ==================================  =========================
Layer  Net    Direction   Centres                             Length
=====  =====  ==========  ==================================  =========================
M9     VDD    vertical    x 9.36 + 21.6 k, k = 0 to 6         y 2.151 to 189.279
M9     VSS    vertical    x 6.16 + 21.6 k, k = 0 to 6         y 2.151 to 189.279
M8     VDD    horizontal  y 9.36 + 21.6 k, k = 0 to 8         x 2.160 to 144.018
M8     VSS    horizontal  y 6.16 + 21.6 k, k = 0 to 8         x 2.160 to 144.018
=====  =====  ==========  ==================================  =========================

============================  ===========  ===========  ========
Group                         Release 1.5  Release 1.4  Run
============================  ===========  ===========  ========
SRAM macros                   34.1 mW      34.2 mW      release
Registers                     14.9 mW      14.8 mW      release
Combinational logic           8.3 mW       8.3 mW       release
Clock network                 6.4 mW       6.5 mW       release
Block                         63.7 mW      63.9 mW      release
Of the block, leakage         1.39 mW      1.38 mW      release
Energy of the workload        1,534 nJ     1,539 nJ     release
============================  ===========  ===========  ========

The SRAM figure includes the 21.8 mW that the limits add for the macros, and the memories'
saving rests on their typical-only views, as for release 1.4 (section SRAM models).
The static drop from the M9 pins is 0.95% (6.7 mV) on VDD and 0.92% (6.5 mV) on VSS, both at
``clock_east`` near (113.8, 95.9) um (release).

Clock and timing of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===================  ==============  ====================  ========
Corner  Latest clock pin     Register mean   Port registers,       Run
                                             farthest from mean
======  ===================  ==============  ====================  ========
SS      344.6 ps             327.4 ps        9.1 ps                release
TT      254.1 ps             247.2 ps        5.3 ps                release
FF      204.9 ps             200.7 ps        5.7 ps                release
======  ===================  ==============  ====================  ========

The latest pins at SS are the clock pins of ``u_weights_projection`` and ``u_weights_expansion``.
The register mean at SS is 5.1 ps later than release 1.4's, so a core must take the arrivals of
release 1.5's own views and delivered SDC.

===================  ============================================  ========
Check                Slack                                         Run
===================  ============================================  ========
Setup, SS            +101.7 ps, inside a depthwise lane            release
Setup, TT and FF     +216.0 ps and +277.5 ps                       release
Hold, SS             +40.1 ps                                      release
Hold, FF             +14.3 ps in both modes                        release
Worst input, SS      +105.3 ps setup at ``s_axis_tvalid``          release
===================  ============================================  ========

Every port's slack comes from the block reference of the Liberty read-back,
``make compact-handoff-check``. The worst input at FF is ``s_axis_tdata[9]`` with +19.1 ps of
hold, and ``s_axis_tvalid`` has +105.3 ps of setup at SS and +21.9 ps of hold at FF.
Each input pin drives one buffer at the pin, and the read-back found every view of both modes
within 3 ps of the block at every port and corner, none kinder, with the largest harsher
difference 0.82 ps at SS, 0.59 ps at TT and 0.48 ps at FF.

Release 1.6: plain blocks
-------------------------

Release 1.6 is release 1.5 with one more ``JOB`` field, ``gate_bypass`` in descriptor bit 71,
which runs a job as a plain block (one pass, no squeeze-excitation). Its layout is release
1.5's with the change made as an ECO, so it drops into release 1.5's site: the die, pins,
straps, ports and abstract LEF are release 1.5's (the hand-off check compares the abstract's
SHA-256, c07f3446...). With the bit at 0 every job behaves as in release 1.5, cycle for cycle at
the ports. Before release 1.6 the bit is ignored, and a driver that writes it as 0 needs no
change.

=================  ======================  ===============================  =====================================
``core_clk``       Set                     Built by                         Folder
=================  ======================  ===============================  =====================================
893 ps (1.12 GHz)  Release 1.6, bypass     ``make bypass-signoff``, then    ``build/peipus_se_bypass/handoff``
                                           ``make bypass-handoff``
=================  ======================  ===============================  =====================================

Take this set for release 1.5's site where plain blocks are wanted. Its files are those of
release 1.5's set (section Views), written from release 1.6's routed block, and every view of
one instance must come from one set. Its scan chains have one flop more than release 1.5's
(13,516 in 8 chains, chain 2 with 1,691), so shift patterns must come from its own chain table.
Its spare map is release 1.5's: 666 spare cells in 37 groups, all free.

A plain job is one ``JOB`` packet with ``gate_bypass`` at 1, any ``LOAD`` packets, and then
strips 0 to ``strips`` - 1 with the ``STRIP`` pass bit at 1, in the order of a pass-2 stream.
``cr``, ``pool_shift`` and ``pool_multiplier`` are ignored, and a strip with the pass bit at 0 is
an order error. Each strip returns its output packet, and the job ends with the status beat,
``done`` and, with ``irq_on_done``, ``irq``, as any job does. The Peipus-SE interface gives the
outcomes of mode changes, resets and aborts.
A plain 14x14 block with 16, 64 and 16 channels in one strip takes 13,601 cycles from the first
``STRIP`` header beat to the last output beat, against 26,421 for the same block with
squeeze-excitation.

Clock and timing of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===================  ==============  ====================  ========
Corner  Latest clock pin     Register mean   Port registers,       Run
                                             farthest from mean
======  ===================  ==============  ====================  ========
SS      344.7 ps             327.4 ps        9.3 ps                release
TT      254.1 ps             247.2 ps        5.4 ps                release
FF      205.0 ps             200.7 ps        5.7 ps                release
======  ===================  ==============  ====================  ========

===================  ============================================  ========
Check                Slack                                         Run
===================  ============================================  ========
Setup, SS            +37.4 ps, ``gate_bypass`` to ``scaled_q``     release
Setup, TT and FF     +217.6 ps and +277.5 ps                       release
Hold, SS             +37.3 ps                                      release
Hold, FF             +14.1 ps in both modes                        release
Worst input, SS      +107.6 ps setup at ``s_axis_tvalid``           release
===================  ============================================  ========

Every port's slack comes from the block reference of the Liberty read-back,
``make bypass-handoff-check``. The worst input at FF is now ``s_axis_tdata[71]``, the new field's
bit, with +15.3 ps of hold after the change's repair round, and ``s_axis_tvalid`` has +107.6 ps of
setup at SS and +21.9 ps of hold at FF. The read-back found every view of both modes within 3 ps
of the block at every port and corner, none kinder, with the largest harsher difference 0.81 ps
at SS, 0.59 ps at TT and 0.48 ps at FF. The abstract LEF equals release 1.5's line for line.

Power at TT over the SE workload is 63.7 mW, as release 1.5's, and the static drop 0.95% on VDD
and 0.92% on VSS (release). The plain workload's power was not computed, because the sign-off's
power check reads the SE workload's activity only.


Release 1.7: the sequencer mends
--------------------------------

Release 1.7 lays every configuration out again with three mends of the RTL, in the same sites,
with the same pins, straps and abstract LEFs (the hand-off check compares each abstract's SHA-256
with release 1.2's, c8d14a0b..., or release 1.5's, c07f3446...). The sets are built by the same
targets as before, from the new layouts, and replace the earlier sets of each configuration, whose
figures in the sections above no longer apply to them. Every view of one instance must come from
one set.

At the ports three things change. A one-column job whose pixel is one beat and one slot no longer
hangs at one phase in sixteen. Pass 2 runs at the schedule's pixel rate at every shape, so small
shapes now send output beats up to about four times as often (16/16/32: a pixel every 32 cycles,
against 72), still far below one beat every two cycles. A header behind an aborted job now waits
from the cycle in which the job's status beat is queued, so ``s_axis_tready`` can rise one cycle
later there. The host rules are unchanged.

==========================  ============  ============  ============  ============  ============
Figure (release record)     Release 1.2   Grade         Release 1.4   Release 1.5   Release 1.6
==========================  ============  ============  ============  ============  ============
Latest clock pin, SS        329.5 ps      311.9 ps      330.2 ps      323.2 ps      323.2 ps
Latest clock pin, FF        199.7 ps      195.9 ps      205.6 ps      196.8 ps      196.8 ps
Port registers from mean    16.4 ps       12.5 ps       14.0 ps       18.5 ps       18.5 ps
Setup, SS                   +40.7 ps      +21.0 ps      +83.5 ps      +42.1 ps      +23.6 ps
Hold, FF                    +14.0 ps      +13.0 ps      +14.4 ps      +14.3 ps      +14.3 ps
``s_axis_tvalid`` setup SS  +46.5 ps      +25.1 ps      +84.7 ps      not checked   +71.0 ps
``s_axis_tvalid`` hold FF   +21.9 ps      +25.1 ps      +24.5 ps      not checked   +24.0 ps
Worst input hold, FF        +20.0 ps      +21.5 ps      +21.2 ps      not checked   +15.0 ps
Power at TT, workload       98.2 mW       108.9 mW      65.2 mW       64.3 mW       64.4 mW
Static drop, VDD            1.85%         1.78%         1.23%         0.93%         0.93%
Scan flops in 8 chains      14,167        14,167        14,168        14,168        14,169
==========================  ============  ============  ============  ============  ============

Port slacks are the block reference of the Liberty read-back (``make handoff-check`` and the
parts' hand-off checks); release 1.5's hand-off was not built in release 1.7. The read-back
found every view within its aim at every port but ``m_axis_tready``, whose setup the views read
kinder than the block: by 10.2 ps at SS in release 1.2, 7.8 ps in the grade, 12.6 ps in release 1.4
and 13.3 ps in release 1.6. An integrator should take the block's figure, since the port now
reaches the sequencer's credit count through the output queue's pop. The scan chains' lengths
and order come from each set's own chain table.

SRAM models
-----------

The SRAM macros come with abstract views and a typical timing and power view only.
The figures that rest on them are estimates:

* paths from and to the SRAMs, including the block's worst hold path at FF (+13.2 ps, to
  the write data of ``u_weights_gate_expand``); the SDC doubles the cell derate on the
  SRAMs' delays to 10% and derates their setup and hold requirements by 10% (the block's
  worst setup path at SS, +50.3 ps, lies inside a projection lane),
* the clock arrival at the SRAM clock pins, the latest pins of the tree at every corner,
  which load the tree with the pin capacitance of the typical view,
* the arcs of the block's Liberty views that pass through an SRAM,
* the SRAMs' share of the block's power (65.8 mW) and both IR drop figures, whose worst
  points lie at line buffers,
* DRC and LVS, which take the SRAMs as black boxes with their LEF pins.

Status
------

On release 1.2 (commit 3e94420) the sign-off command gives
``SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
for release 1.1's database and
``SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record``
for the change's, every own check of the project passes on both, and the release runs give
``SIGNOFF PASS peipus_se_eco: 31 passed; not applicable: antenna, rebuilt, levels`` and
``SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with all 14 faults caught
in each.
Releases 1.0 (commit afabb24) and 1.1 (commit 768e2ac) had the same verdicts for the block.

============================================  ==============================================
Item                                          Status
============================================  ==============================================
Insertion delay at each corner                measured (section Clock)
Port register spread and port slack           measured (section Port timing)
Port delays from the clock pin                delivered per corner (section Port timing)
Block power at the workload                   measured, an estimate (section Power)
Strap pitch and offsets on M8 and M9          measured (section Power)
Static IR drop                                measured, an estimate (section Power)
Length and polarity of each scan chain        measured (section Scan)
Die size and pin positions                    measured (section Pins)
Liberty view of mode ``scan_shift``           delivered and read back (section Views)
Liberty port slacks within 3 ps of the block  not met, up to 13.3 ps kinder (release 1.7)
Dynamic IR drop                               not analysed
============================================  ==============================================
