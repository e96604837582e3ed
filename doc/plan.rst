Peipus-SE plan
==============

Peipus-SE (``peipus_se``) computes one INT8 inverted-residual block with
squeeze-excitation for a core of the phone NPU.
It sits between the core's L1 and its MAC array, takes input pixels, weights and
parameters as typed packets on a 128-bit AXI4-Stream input, and returns the block's
output on a 128-bit AXI4-Stream output.
The block is one flat ASAP7 macro of about 49,000 cells and ten SRAMs, clocked by
``core_clk`` at 893 ps (1.12 GHz).
Everything that can be seen at the ports is fixed in the Peipus-SE interface.
This plan describes how the block is built behind those ports.

Data flow
---------

Squeeze-excitation scales each channel by a factor that depends on the mean of that
channel over the whole map, so no output can be finished before the whole map has been
seen.
We do not store the expanded map, because its size has no bound (a map may have 65,535
rows).
Instead the block reads the same input twice:

1. Pass 1 computes the 1x1 expansion and the 3x3 depthwise convolution of each pixel
   and adds each depthwise output to a pooled sum for its channel.
   Nothing else of pass 1 is kept.
2. The gate MLP turns the pooled sums into one scale per channel (mean, reduce with
   ReLU, expand, hard-sigmoid).
3. Pass 2 streams the input again, recomputes expansion and depthwise, multiplies each
   depthwise output by its channel's scale and runs the 1x1 projection.
   Only pass 2 produces output packets.

Maps wider than 16 pixels arrive as column strips that overlap by two columns, and the
pooled sums are carried across the strips of pass 1.
Each strip is computed as a small map whose halo columns produce nothing.

As an example, take the workload shape that sets the throughput target (14 x 14 pixels,
``cin`` 16, ``cexp`` 64, ``cr`` 16, ``cout`` 16, one strip).
The host sends a ``JOB``, the ``LOAD`` packets, a pass-1 ``STRIP`` of 196 pixel beats
and a pass-2 ``STRIP`` of 196 pixel beats.
It gets back one output packet of 196 beats (one beat per output pixel) and then the
status beat.

Units
-----

Each unit is a module, one per file, and the arrays are ``LANES`` wide (16, set in
``peipus_pkg``).
Lane j of an array always handles channel 16g + j of the current 16-channel group g.

==================  ==========================================================  =========
Unit                Modules                                                     Cells
==================  ==========================================================  =========
Stream interface    ``stream_in``, ``stream_out``                               2,500
Sequencer           ``sequencer``                                               1,500
Expansion array     ``expansion_array``, ``expansion_lane``                     8,000
Depthwise array     ``depthwise_array``, ``depthwise_lane``, ``line_buffer``    11,000
Pooling and gate    ``pool_gate``                                               4,000
Projection array    ``projection_array``, ``projection_lane``,                  12,000
                    ``output_packer``
Requantizers        ``requantizer``, three instances                            6,000
Wrappers            ``sram_256x128``, ``sram_2p_128x64``, ``sram_256x32``,
                    ``clock_gate``
==================  ==========================================================  =========

The cell counts are estimates before timing repair.
SRAMs and clock gates sit behind wrappers.

Stream interface
~~~~~~~~~~~~~~~~

``stream_in`` decodes each header, counts beats against ``length`` and writes ``LOAD``
words into their memory at one word a cycle.
Pixels go into a pixel register of two beats (``cin`` up to 32), which is double
buffered so that the next pixel can arrive while the current one is used.
``stream_in`` also holds ``s_axis_tready`` low for a ``JOB`` that must wait for the
previous status beat and for a ``LOAD`` that must wait for an idle datapath, as the
Peipus-SE interface, section Packet order, requires.
``stream_out`` has a two-beat skid on ``m_axis``, sends the status beat and drives
``done`` and ``irq``.

Sequencer
~~~~~~~~~

The sequencer counts passes, strips, rows, columns and groups, and builds the border
masks that zero the depthwise taps outside the map and suppress halo columns.
Stalls act only at group boundaries.
A group starts when its pixel is in the pixel register and the output side has room,
counted in credits, for everything the group can produce, so the lanes themselves need
no stall input.
This keeps a stall signal with a fanout of thousands of flops off the 893 ps paths.

Expansion array
~~~~~~~~~~~~~~~

For group g of a pixel the lanes run ``cin`` cycles.
In cycle c, word g x ``cin`` + c of ``u_weights_expansion`` goes to the lanes (lane j
takes byte j), and activation byte c of the pixel goes to all 16 lanes.

=====================  =====  ==========================================================
Stage                  Bits   Contents
=====================  =====  ==========================================================
weight read            128    SRAM read and byte select
``activation_q``       8      lane copy of the activation byte
``weight_q``           8      lane weight byte
``product_q``          16     signed 8 x 8 product
``accumulator_q``      32     loaded on the group's first cycle, then accumulates
result register        32     takes the sum at the group's end
=====================  =====  ==========================================================

The lane copies of the activation mean the byte fans out to 16 flops and not to 16
multipliers.
The result register lets the next group start at once while the expansion requantizer
drains the 16 sums, one a cycle, into the depthwise array.

Depthwise array and line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel (r, c) completes the depthwise output (r-1, c-1).
The 3x3 window for that output needs rows r-2 and r-1, which come from the line buffer,
and row r, which is still in flight.
The line buffer has two row slots of 16 columns x 128 channels, slot A in
``u_line_buffer_0`` and ``_1`` and slot B in ``u_line_buffer_2`` and ``_3``.
Word col x 8 + g of a pair holds the 16 channels of group g at one column.

The column delay holds the two newest pixels of row r (columns c-1 and c-2, 128
channels each) in flops.
Row r's column c-2 can only be written into the line buffer after output (r-1, c-1) has
read row r-2 at that column, and the column delay bridges that wait.
Each pair of line buffers then sees three reads and at most one write per group.

Each depthwise lane is a single MAC that takes 9 cycles per output.
Its 20-bit result register is drained by the depthwise requantizer, one lane a cycle,
while the next group runs.
The tap words come from ``u_weights_depthwise``, and ReLU follows if
``relu_depthwise`` is set.
In pass 1 the output goes to the pooling partials, in pass 2 to the scale stage.

Pooling and gate
~~~~~~~~~~~~~~~~

Each expanded channel has a 10-bit pooling partial that sums four output pixels.
A group's partials are then flushed into its pooled sums in ``u_pool_scale`` by a read
and a write per channel.
The groups flush in a staggered order (group g after output pixels whose count is g
modulo 4), so the flushes spread evenly over the pixels.
Halo columns add nothing.

When the last output of pass 1 is done, ``pool_gate`` takes over the projection lanes
and the projection requantizer:

1. Each pooled sum is read, its last partial added, and the mean formed with
   ``pool_multiplier`` and ``pool_shift``.
   The means feed the projection lanes at one a cycle, and the lanes accumulate the
   reduce with weights from ``u_weights_reduce`` (the second accumulator takes ``cr``
   above 16).
2. The reduce sums are requantized with their records, and ReLU keeps the positive ones.
3. The lanes accumulate the expand, one group of 16 channels at a time, with weights
   from ``u_weights_gate_expand``.
   The results are requantized, clamped to -128..128 and offset by 128, and the scales
   are written into ``u_pool_scale``.

The gate weights reach the projection lanes through a multiplexer and a register in the
gate channel of the floorplan.
In pass 2, ``pool_gate`` reads the scale words, and the scale stage forms the projection
operand from each depthwise output and its scale.

Projection array
~~~~~~~~~~~~~~~~

Lane j holds the sums of outputs j and j + 16 in two accumulators.
Each operand is used once for each accumulator that ``cout`` needs, so one operand takes
ceil(``cout``/16) cycles.
The stages match the expansion lane, with ``operand_q`` in place of ``activation_q``.
At the end of a pixel both accumulators move into two 32-bit result registers, which the
projection requantizer drains while the next pixel accumulates.
``output_packer`` puts 16 results into each 128-bit beat.

The operand, product and accumulator registers of the expansion and projection lanes
(``activation_q`` or ``operand_q``, ``weight_q``, ``product_q``, ``accumulator_q``) are
the registers that the slice script places.

Requantizers
~~~~~~~~~~~~

Each requantizer is a three-stage pipeline that takes one accumulator a cycle:

1. the 48-bit product of the accumulator and the multiplier M,
2. the rounding constant added and the arithmetic shift by S,
3. saturation to INT8 (or the gate's clamp to -128..128) and ReLU where enabled.

One instance serves the expansion, one the depthwise array, and one the projection,
the means and the gate.
The records are fetched a group ahead so that the pipeline never waits for them.

Schedule
--------

A pixel takes ceil(``cexp``/16) groups, and the group length depends on the pass:

=======  =============================================
Pass     Group length in cycles
=======  =============================================
1        max(16, ``cin``)
2        max(16, ``cin``, 16 x ceil(``cout``/16))
=======  =============================================

The floor of 16 cycles comes from the depthwise side.
A group needs 15 words from ``u_weights_depthwise`` (9 tap words and 3 record words each
for the expansion and depthwise requantizers), and each of those two requantizers must
take 16 results.
The third term holds in pass 2 only, where each of the group's 16 operands costs the
projection lanes ceil(``cout``/16) cycles.

Pass 2 also needs enough read slots on ``u_pool_scale``.
A pass-2 pixel reads 6 scale words per group and, unless the projection records are kept
in registers, one record per output channel.
That is 6 x ceil(``cexp``/16) + ``cout`` reads, which can exceed the cycles of a pixel
that has a single group (``cexp`` up to 16).
At ``cexp`` 16 and ``cout`` 16, for example, a pixel has 16 cycles for 22 reads.
The design must therefore either hold the projection records in registers during pass 2
or stretch such a pixel to 6 x ceil(``cexp``/16) + ``cout`` cycles.
Either way the workload is unaffected, and the choice is made with the RTL.

===========================================  =========  =========  ==============
Shape (``cin``, ``cexp``, ``cout``)          Pass 1     Pass 2     Pass-2 pixel
===========================================  =========  =========  ==============
16, 64, 16 (workload)                        16         16         64
8, 64, 16                                    16         16         64
16, 64, 32                                   16         32         128
32, 128, 32 (largest)                        32         32         256
16, 16, 16                                   16         16         16 or 22
===========================================  =========  =========  ==============

The outputs that pixel row r completes (output row r-1) end during the first pixel of
row r + 1, so rows follow without a gap.
At the end of a strip the sequencer drains the last row with zero input before it
takes the next strip, which costs about one row of pixel slots per strip and pass.
We make one exception.
In a single-strip job the rows of pass 2 have the same width as those of pass 1, so
pass-2 row 0 is let in while the last row of pass 1 finishes, and the border masks keep
the two passes apart.

A ``LOAD`` header waits until the datapath is idle.
In the workload, all ``LOAD`` packets therefore come before the first ``STRIP``, because a
``LOAD`` between the passes would drain the last row and wait for the gate.

Memories
--------

The five weight memories and ``u_pool_scale`` are single-port.
The line buffers are two-port register files with one read and one write port.
Word layouts are given in the Peipus-SE interface, section Memory maps.

=============================  ====================  =============================================
Memory                         Macro                 Contents
=============================  ====================  =============================================
``u_weights_expansion``        fakeram_256x128       Expansion weights
``u_weights_depthwise``        fakeram_256x128       Depthwise taps, then the records of the
                                                     expansion, depthwise and gate expand
``u_weights_projection``       fakeram_256x128       Projection weights
``u_weights_reduce``           fakeram_256x128       Gate reduce weights
``u_weights_gate_expand``      fakeram_256x128       Gate expand weights
``u_line_buffer_0`` to ``_3``  fakeregfile_128x64    Two row slots of expansion outputs
``u_pool_scale``               fakeram7_256x32       Pooled sums, scales, projection and gate
                                                     reduce records
=============================  ====================  =============================================

At the largest shape every memory except ``u_weights_depthwise`` is full.
The fakeregfile and fakeram7_128x64 views ship no usable simulation model, so the
wrappers carry our own.

The table below gives how busy each memory port is, counted per group of the pass
(G is ceil(``cexp``/16)).

=========================  ==================  ============================  ========================
Memory                     Pass 1              Gate                          Pass 2
=========================  ==================  ============================  ========================
``u_weights_expansion``    ``cin`` reads       idle                          ``cin`` reads
``u_weights_depthwise``    15 reads            3 record reads per expand     15 reads
                                               group
``u_weights_projection``   idle                idle                          16 x ceil(``cout``/16)
                                                                             reads
``u_weights_reduce``       idle                ``cexp`` x ceil(``cr``/16)    idle
                                               reads
``u_weights_gate_expand``  idle                G x ``cr`` reads              idle
Line buffer pair           3 reads, 1 write    idle                          3 reads, 1 write
``u_pool_scale``           flushes, at most    ``cexp`` + ``cr`` reads,      6 reads, plus records
                           half busy           6G writes                     (see Schedule)
=========================  ==================  ============================  ========================

Arithmetic
----------

The formulas, rounding and record layouts are those of the Peipus-SE interface, sections
Arithmetic and Memory maps, and the reference model follows them bit for bit.
The widths inside the datapath are sized as follows.

=============================  =======  ===================================================
Quantity                       Bits     Largest magnitude
=============================  =======  ===================================================
Expansion accumulator          32       32 x 128 x 128 = 524,288 (21 bits needed)
Depthwise result               20       9 x 128 x 128 = 147,456
Projection accumulator         32       128 x 128 x 128 = 2,097,152 (23 bits needed)
Pooling partial                10       4 x 128 = 512
Pooled sum                     32       wraps, as the interface states
Requantizer product            48       32-bit accumulator times 16-bit multiplier
Gate result before offset      9        -128 to 128
Scale                          9        0 to 256
Scale product                  17       -128 x 256 = -32,768
=============================  =======  ===================================================

The scale path runs from the address register of ``u_pool_scale`` to ``operand_q``.
Its five stages are the address, the read data, the field select, the product of the
depthwise output and the scale, and the rounded and saturated operand.
The latency is fixed, and an assertion in the RTL checks that it stays within the
specification's 8 cycles.

Throughput
----------

At the workload shape a pixel is four groups of 16 cycles, 64 cycles in each pass.
The window runs from the first pass-1 ``STRIP`` header beat to the last output beat.

==========================================================  ==============
Part                                                        Cycles
==========================================================  ==============
Pass 1 and pass 2, 2 x 196 pixels x 64                      25,088
Gate at ``cr`` 16, stalling pass 2                          about 250
Pass-2 tail after the last input, 15 pixel slots x 64       960
Pipeline fill and status beat                               about 100
Total                                                       about 26,400
==========================================================  ==============

The gate cycles come from the mean and reduce (one operand a cycle over 64 channels),
the expand (four groups of 16), the requantizer latencies and 24 scale writes.
The tail is output (12, 13) and the 14 outputs of row 13, since the bottom border gives
the last row no pixel slots.
Pass 1 needs no tail, because its last row finishes during pass-2 row 0.

The budget leaves 600 cycles, 2.2% of 27,000.
A bubble of one cycle per group would cost 1,568 cycles, so the group schedule must have
no gap at all.
The ``JOB`` and the ``LOAD`` packets come before the window, about 370 beats at the
workload, and the testbench reports them apart (``FIGURE job_cycles``).
Even with them the job ends near 26,800 cycles.

The workload run prints ``FIGURE block_cycles`` and ``FIGURE lanes``, and the sign-off
goal scales the count to 16 lanes.

Size
----

The unit estimates above add up to about 45,000 cells before timing repair, and repair
is expected to bring that near 49,000.
About 11,200 of them are flops, mostly lane registers, the column delay (2,048) and the
pooling partials (1,280).
The first synthesis gives the real count.
The memory maps assume 16 lanes, so a smaller ``LANES`` needs new maps and a new review.

The macros take 8,500 um2: five 16.72 x 84 um memories (7,022 um2), four 8.36 x 33.6 um
register files (1,124 um2) and one 8.36 x 42 um memory (351 um2).
We estimate the standard cells at 7,750 um2 (about 0.16 um2 a cell).
At 54% starting utilization the core needs (7,750 + 8,500) / 0.54, about 30,100 um2.
A 1.3:1 rectangle of that area with its long side west is 152 um wide and 198 um tall.
After the first synthesis the core is sized again from the real cell area, and the
macro map below is shifted to fit.

Floorplan
---------

Each macro has its signal and supply pins on one long side on M4, which runs east to
west, so all macros stand upright in R0 (pins west) or MY (pins east).
The macros block M1 to M4 only, and buses cross them on M5 to M7.
A pin side needs at least 15 um of open rows in front of it.
A gap of less than 14 um beside a macro gets no well taps, so such a gap is covered by a
hard placement blockage.

Coordinates are in um from the lower-left corner of the core, rounded to 0.1 um.
The flow places each macro by its lower-left corner and snaps it to the placement grid,
and ``u_weights_depthwise`` is aligned to the east edge.

===========================  ================  ================  ======  ===================================
Macro                        x                 y                 Orient  Pins face
===========================  ================  ================  ======  ===================================
``u_weights_expansion``      70 to 86.7        114 to 198        R0      expansion array, x 14 to 70
``u_line_buffer_0``          86.7 to 95.1      164.4 to 198      MY      depthwise lanes
``u_line_buffer_1``          86.7 to 95.1      130.8 to 164.4    MY      depthwise lanes
``u_line_buffer_2``          86.7 to 95.1      97.2 to 130.8     MY      depthwise lanes
``u_line_buffer_3``          110.1 to 118.5    128 to 161.6      R0      depthwise lanes
``u_pool_scale``             110.1 to 118.5    86 to 128         R0      depthwise and pooling logic
``u_weights_depthwise``      135.3 to 152      114 to 198        R0      depthwise lanes
``u_weights_projection``     70 to 86.7        0 to 84           R0      projection array, x 14 to 70
``u_weights_reduce``         95.1 to 111.8     0 to 84           MY      gate channel, x 111.8 to 126.9
``u_weights_gate_expand``    126.9 to 143.6    0 to 84           R0      gate channel
===========================  ================  ================  ======  ===================================

Hard placement blockages cover x 86.7 to 95.1 for y 0 to 84, between the projection and
reduce memories, and x 143.6 to 152 for y 0 to 84, east of the gate expand memory.

``u_line_buffer_3`` first stood below the other three at y 63.6, facing east.
There the lower 20 um of its pin side faced the west side of ``u_weights_reduce`` with no
rows in between.
We moved it above ``u_pool_scale``, facing west, and moved ``u_pool_scale`` to x 110.1
so that the channel in front of both is 15 um wide.
The column below ``u_line_buffer_2`` is then blocked up to y 84, and the open rows from
y 84 upwards join the middle band.

The regions between the macros are used as follows.

* The stream logic takes the west 14 um, input above output, next to its pins.
* The expansion array lies in the north half and the projection array in the south
  half, each about 56 x 35 um in front of its weight memory's pins (x 14 to 70).
  Their 16 lanes stand side by side as columns of about 3.5 um, with the slice
  registers in bit order.
* The depthwise lanes fill x 95.1 to 135.3 above the middle band, on both sides of
  ``u_pool_scale`` and ``u_line_buffer_3``.
* The middle band (y 84 to 114) holds the sequencer, the requantizers and the clock
  trunk.
* The gate channel (x 111.8 to 126.9, y 0 to 84) holds the gate multiplexer and
  register.
  The bus from that register to the projection lanes crosses ``u_weights_reduce``
  and ``u_weights_projection`` on M6.

Block pins are placed as follows.

==================  ========================================================================
Edge                Ports
==================  ========================================================================
West, north half    ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
West, south half    ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
South               ``core_clk`` (under the projection array), ``core_rst_n``, ``done``,
                    ``irq``, ``irq_clear``, ``scan_en``, ``scan_in``, ``scan_out``
==================  ========================================================================

Trial placement, the congestion map and the timing of the weight, activation and scale
paths decide the final positions.

Clocking
--------

The block has one clock, ``core_clk``.
Its pin is on the south edge under the projection array.
A trunk on M5 and M6 with a double-width rule runs north to the middle band and feeds an
H-tree centred on the core at (76, 99).
The SRAM clock pins hang on the same register tree as the flops, with no separate macro
tree, so the memories see the same arrival as the registers that talk to them.

Clock gates (behind ``clock_gate``) sit at the edge of each lane array (expansion,
depthwise, projection) and on the column delay, the pooling partials and the pixel
buffers.
Their enables come from registers, and ``scan_en`` drives their SE pins.

The specification caps insertion delay at 350 ps to every flop and SRAM clock pin, at
every corner.
At SS we plan 120 ps for the trunk, 50 ps for the gates and 100 ps for the leaves, 270 ps
in all, which leaves 80 ps.
The figures at the SRAM clock pins rest on the macros' typical-only models and are
estimates.

Port delays count from the mean clock arrival at our registers, because the neighbours'
clocks are matched to ours (that is the reason for the cap).
The insertion delay then cancels out of the port budgets, but the registers on port
paths must sit within 30 ps of the mean arrival.

Reset
-----

``core_rst_n`` is synchronous and active low.
It is registered once at the top and fanned out as a buffered tree, timed like any other
path at 893 ps.
Control registers (counters, valid bits, packet state, the output skid, status and
``irq``) have a reset.
Datapath registers whose contents are qualified by a reset valid bit need none, which
keeps the tree smaller.

A reset clears all job, packet and output state in its first cycle.
The minimum of four cycles is that of the Peipus-SE interface, section Reset, and it is
more than the one cycle that the tree needs.
The SRAM wrappers block writes while the block is in reset, and memory contents survive.

Scan
----

Scan is full, using the kit's SDFH scan flops, in eight chains of about 1,400 flops.
The flops are swapped after the floorplan, and the chains are stitched by location after
the first global placement, so each chain covers one region of the core.
``scan_in`` and ``scan_out`` are declared in the RTL and placed on the south edge.
``scan_en`` drives the scan enable of the flops and the SE pin of the clock gates through a
buffer tree, and is held at 0 in mode ``func``.
Shift runs at 100 MHz in mode ``scan_shift``.
The SRAMs are not in the chains.

Power
-----

The standard cells take VDD and VSS from rails on M1 and M2.
Straps on M5 and M6 cross the core and the macros, whose supply pins on M4 are reached
from M5.
Straps on M8 and M9 are the block's supply pins, and M7 carries signals only.

The specification allows a static drop of 2% on each rail.
At the typical corner (0.7 V) that is 14 mV on VDD and 14 mV on VSS.
The macros draw 3.0 mW for each 256x128, 1.5 mW for each 128x64 and 0.8 mW for the
256x32, 21.8 mW or about 31 mA in all.
The cells' share comes from the workload run on the final netlist, and the strap pitch
is set from the first figure of that run.

Targets
-------

The table lists the targets of the requirements with the check that measures each.
"Sign-off" is the ``signoff`` command on the routed database, and the other entries are
scripts of the project.
Setup and hold figures on paths to and from the SRAMs are estimates, because the macros
have only a typical timing view.

======================  ==============================================  ========================================
Target                  Value                                           Measured by
======================  ==============================================  ========================================
Clock                   ``core_clk`` at 893 ps, setup at SS (0.63 V,    Sign-off (sdc, slack, corners)
                        100 C), hold at SS and FF, uncertainty 27 ps
                        for setup and 10 ps for hold
Scan shift              100 MHz in mode ``scan_shift``, 30% of the      Sign-off (slack) and the scan shift
                        period on each side of the ports                simulation through every chain
Scan structure          Full scan, eight chains, clock gates on every   Floorplan check script
                        lane array
Insertion delay         At most 350 ps to every flop and SRAM clock     Project script on the routed database
                        pin
Port budgets            Input delay 360 ps, output delay 400 ps on the  Sign-off (sdc, clocks, slack)
                        streams and 450 ps on ``done`` and ``irq``,
                        from the mean clock arrival
Outline                 1.3:1 rectangle, long side west, 54% starting   Floorplan check script
                        utilization
Pin sides               Streams west, clock, reset, scan and sideband   Floorplan check script
                        south
Layers                  Signals on M1 to M7, M8 and M9 for power        Sign-off (routing) and the floorplan
                                                                        check script
Threshold voltages      SLVT at most 32% of cells, LVT unrestricted     Project script on the final netlist
Static IR drop          At most 2% per rail, with the macro power of    Sign-off (power, ir)
                        section Power
Scale path              At most 8 cycles from the scale SRAM address    Assertion in the RTL, in every
                        to the projection operand                       testbench run
Slice placement         Every scripted register inside its slice        Slice check script after routing
Lane balance            Accumulate-path worst setup slack within 25 ps  Slice check script after routing
                        across the lanes of each array
Throughput              Workload within 27,000 cycles at 16 lanes       Sign-off goal
                                                                        ``block_cycles_at_16_lanes``, from the
                                                                        workload run
Function                Results bit-exact against the reference model   Sign-off (bench, gatesim, coverage,
                                                                        mutants)
Equivalence             Final netlist equal to the RTL                  Sign-off (equiv, rtl), and the
                                                                        equivalence checker in CI
Reset state             No control output unknown after reset           Four-state simulation script
Size                    About 49,000 cells planned                      Synthesis report, and sign-off (size)
                                                                        against the limits' cell count
Layout and electrical   Placement, routing, antennas, grid, DRC, LVS,   Sign-off
                        slew, capacitance and fanout
======================  ==============================================  ========================================

The block is one flat level, so there is no flat timing across a hierarchy to check.

Status
------

The RTL is being written.
There are no figures yet.
