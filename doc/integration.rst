Peipus-SE integration notes
===========================

Peipus-SE (``peipus_se``) is delivered as one flat ASAP7 hard macro, one instance per NPU
core, placed between the core's L1 and its MAC array.
Its die is 157.4 x 203.3 um around a core of 153.0 x 199.0 um, with the long side west,
where the two streams enter and leave.
It has one clock, ``core_clk``, at 893 ps, and one synchronous reset.
The block's function is described in the Peipus-SE plan, and its ports and packets in the
Peipus-SE interface.

Views
-----

The Makefile builds every view from a clean checkout of the repository.

===========================  ===================================================================
View                         Contents
===========================  ===================================================================
GDS                          The full layout, with the kit's cells and the SRAM macros merged in
Abstract LEF                 Outline, pins with their layers, and obstructions on M1 to M7
Liberty                      One timing model per corner, SS (0.63 V, 100 C), TT and FF
                             (0.77 V, 0 C), each written in a session of its own
Scan-inserted netlist        The routed netlist in Verilog, with the eight chains stitched
SPEF                         Parasitics extracted from the routed layout
SDC                          One file per mode, ``func`` and ``scan_shift``
Slice script and slice map   The script that places the lane registers in bit-ordered
                             columns, and the map of the column for each lane and register
===========================  ===================================================================

Timing arcs that pass through an SRAM rest on the macros' typical-only models, so their
figures in the Liberty views are estimates.

Pins
----

==================  ========================================================================
Edge                Ports
==================  ========================================================================
West, north half    ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
West, south half    ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
South               ``core_clk`` (under the projection array), ``core_rst_n``, ``done``,
                    ``irq``, ``irq_clear``, ``scan_en``, ``scan_in``, ``scan_out``
Top, M8 and M9      ``VDD``, ``VSS``
==================  ========================================================================

The abstract LEF gives the layer and position of each pin.
The streams face the L1 and the MAC array, so the block is best placed with its west edge
towards them and the south edge towards the core's clock and control.

Power
-----

The block's supply pins are its VDD and VSS straps on M8 and M9, 1.6 um wide at a pitch
of 21.6 um, which cover the whole block.
The core's grid must connect to these straps on M8 or M9 over the full area of the block,
for example by laying M9 straps of the same nets on top of the block's.
No other net of the core may be routed on M8 or M9 over the block.

The specification allows a static drop of 2% on each rail inside the block, counted from
these pins.
The drop in the core's grid up to the pins adds to it, so the two budgets must be set
together.
The SRAMs draw 21.8 mW of the block's power, and the cells' share comes from the
workload run.

Clock
-----

``core_clk`` enters on the south edge, under the projection array, and reaches all flops
and SRAM clock pins within the specification's 350 ps at every corner.
Ports are timed from the mean clock arrival at the block's registers, and not from the
clock pin.
The core's clock tree must therefore drive ``core_clk`` early by the block's mean
insertion delay, so that the block's registers see the same arrival as the registers of
the L1 and the MAC array.
The Liberty views give that insertion delay for each corner.
The block keeps its port registers within 30 ps of its mean arrival.

The same pin carries the 100 MHz shift clock in mode ``scan_shift``.

Reset
-----

``core_rst_n`` is active low and synchronous to ``core_clk``.
The block registers it once and contains no synchronizer, so the core must deliver
it already synchronized and within the input budget of the other ports.
It must stay low for at least four rising edges.
While the block is in reset, ``s_axis_tready``, ``m_axis_tvalid``, ``done`` and ``irq``
are low, and any beat held inside is dropped.
SRAM contents survive, but the host restarts with a ``JOB`` and reloads every memory it
relies on (Peipus-SE interface, section Reset).

Scan
----

The block has full scan in eight chains of 1,689 or 1,690 flops (13,513 in all), from
``scan_in[i]`` to ``scan_out[i]``.
With ``scan_en`` high, the chains shift at each rising edge of ``core_clk`` at up to
100 MHz, and every clock gate inside is open.
The chains invert data at some flops, so shift patterns must come from the scan-inserted
netlist.
In functional operation ``scan_en`` must be held at 0, and ``scan_in`` is ignored.
The SRAMs are not in the chains, and the block contains no memory test.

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

Status
------

Nothing of the block is signed off yet, because the RTL is still being written.
The following figures are to be completed from the first routed layout:

==========================================  ==================
Item                                        Status
==========================================  ==================
Insertion delay at each corner              to be completed
Block power at the workload                 to be completed
Strap pitch and offsets on M8 and M9        to be completed
Length of each scan chain                   to be completed
Die size and pin positions                  to be completed
==========================================  ==================
