Peipus-SE plan
==============

Peipus-SE (``peipus_se``) computes one INT8 inverted-residual block with
squeeze-excitation for a core of the phone NPU.
It sits between the core's L1 and its MAC array, takes input pixels, weights and
parameters as typed packets on a 128-bit AXI4-Stream input, and returns the block's
output on a 128-bit AXI4-Stream output.
The block is one flat ASAP7 macro with ten SRAMs, clocked by ``core_clk`` at 893 ps
(1.12 GHz).
A second grade of the same block runs at 800 ps in the same site (section Speed grade at 1.25 GHz
(release 1.3)), and a third build at 893 ps gates the memories' clocks for power (section Power
recovery at 1.12 GHz (release 1.4)). Release 1.5 lays that build out in a smaller site (section
Area recovery at 1.12 GHz (release 1.5)), and release 1.6 adds plain blocks to it by a functional
ECO (section Plain blocks as a functional ECO (release 1.6)).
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

==================  ==========================================================  =======  ===========
Unit                Modules                                                     Planned  Synthesized
==================  ==========================================================  =======  ===========
Stream interface    ``stream_in``, ``stream_out``                               2,500    4,085
Sequencer           ``sequencer``                                               1,500    1,242
Expansion array     ``expansion_array``, ``expansion_lane``                     8,000    9,189
Depthwise array     ``depthwise_array``, ``depthwise_lane``, ``line_buffer``    11,000   11,679
Pooling and gate    ``pool_gate``                                               4,000    8,107
Projection array    ``projection_array``, ``projection_lane``,                  12,000   11,255
                    ``output_packer``
Requantizers        ``requantizer``, three instances                            6,000    5,611
Top level           ``peipus_se`` and the SRAM wrappers ``sram_256x128``,                176
                    ``sram_2p_128x64``, ``sram_256x32``
Total                                                                           45,000   51,344
==================  ==========================================================  =======  ===========

The planned counts are estimates before timing repair.
The synthesized counts come from the first synthesis of the RTL, which is logic
synthesis with LVT cells at the slow corner, registers kept and each unit kept as its
own hierarchy.
Section Size compares the two.
SRAMs and clock gates sit behind wrappers, and each ``clock_gate`` counts in the unit
that holds it.

Stream interface
~~~~~~~~~~~~~~~~

``stream_in`` decodes each header, counts beats against ``length`` and writes ``LOAD``
words into their memory at one word a cycle, one cycle after each beat.
Pixels go into two pixel buffers of two beats each (``cin`` up to 32), so that the next
pixel can arrive while the current one is used.
Each of the four beat registers has a clock gate of its own, so an input beat fans out to
register data pins only.
Beat 0 of buffer 0 also stages the ``LOAD`` words.
A ``STRIP`` that ends early is completed with zero beats, and its pixels are computed
like any others, in either pass.

A header is inspected while ``s_axis_tready`` is still low, and it is taken only when its
packet can go ahead.
The table gives the rule for each state of the job.

=======================  ==============  ==========================================================
Job state                Header          Taken when
=======================  ==============  ==========================================================
No job                   any             At once, or once the previous job's status beat has
                                         been taken
Running                  ``LOAD``        The datapath is idle, including a gate that is due
Running                  ``STRIP``       The sequencer has taken the previous strip
Running                  other type      At once, and flagged as a bad type
Running                  ``JOB``         Not while the job runs, because the header raises the
                                         order error at once and aborts the job (next row)
Aborted                  ``JOB``         The aborted job's status beat has been taken
Aborted                  other           Once the failing packet has ended (a short ``STRIP``
                                         once its missing pixels are filled with zeros), and the
                                         packet is discarded. From the time the aborted job's
                                         status beat is queued, only once it has been taken
Last strip received      any             The job's status beat has been taken
=======================  ==============  ==========================================================

The datapath is idle when the sequencer has issued and drained every slot, no strip is
waiting, both pixel buffers are empty, and the gate is neither running nor due.
``LOAD`` writes to words 0 to 175 of ``u_pool_scale`` are dropped at the memory port.

``stream_out`` holds a nine-beat output queue, a head register that drives ``m_axis``
with eight beats behind it.
The sequencer counts the free entries as credits, and a pixel that gives output starts
only when ceil(``cout``/16) credits are free, so a started pixel never waits for the port.
A credit is taken at the issue decision of the pixel's first slot and returned when
``m_axis`` takes the beat.
With ``m_axis_tready`` high that is 93 cycles later at one group and ``cout`` up to 16,
and 125 and 141 cycles later for the two beats of a pixel at one group and ``cout`` above 16.
The fastest pass-2 pixel rates are one beat every 16 cycles and two beats every 32, and
at the second, seven beats are still in flight when the next pixel asks for two.
Nine entries therefore keep every shape at the rate of section Schedule, and eight would
slow 16/16/32 to about 36 cycles a pixel.
The status beat takes no credit and returns none.
It is queued only once the datapath is idle, so no result beat is then in flight, and only
while the queue has an entry free.
The head is refilled in the cycle after it is taken, so ``m_axis_tready`` reaches only
control flops.
The port then sends at most one beat every two cycles, which is more than any pixel rate
needs.
``stream_out`` also sends the status beat, which follows the job's last result beat once
the datapath is idle, and drives ``done`` and ``irq``.

Sequencer
~~~~~~~~~

The sequencer walks the pixels of a strip and issues the work in slots, one group of one
pixel each.
A free-running counter divides time into 16-cycle phases.
The issue decision is taken in phase 14 from registers, and a slot starts only on a
phase boundary.
The flags that compare the row with the strip's rows are registered, and those of the next
row are computed a cycle ahead.
A strip can be taken in any phase, so its first decision can come in the next cycle, and
the start of a run loads the flags of rows 0 and 1 itself.
The first slot of a pixel is issued only when:

* its input pixel is in a pixel buffer (internal pixels need none),
* the gate is not due, because once the last pass-1 pixel has been issued no pixel
  starts until the gate is done,
* for a pass-2 pixel that gives output, the Rproj records are valid and ceil(``cout``/16)
  output credits are free.

The later slots of a pixel follow without a check.
A started pixel therefore never stalls, and the lanes need no stall input.
This keeps a stall signal with a fanout of thousands of flops off the 893 ps paths.

Each slot carries a descriptor down the pipeline with its group, column, row parity and
the border masks that zero the depthwise taps outside the strip and mark halo columns.
A 48-bit shift register of slot starts (``schedule``) tells every unit when to act, at
the fixed offsets of section Schedule.

Expansion array
~~~~~~~~~~~~~~~

For group g of a pixel the lanes run ``cin`` cycles.
In cycle c, word g x ``cin`` + c of ``u_weights_expansion`` goes to the lanes (lane j
takes byte j), and activation byte c of the pixel goes to all 16 lanes.

=====================  =====  ==========================================================
Stage                  Bits   Contents
=====================  =====  ==========================================================
weight read            128    SRAM read and byte select
activation select      8      shared register of activation byte c
``activation_q``       8      lane copy of the activation byte
``weight_q``           8      lane weight byte
``product_q``          16     signed 8 x 8 product
``accumulator_q``      32     loaded on the group's first cycle, then accumulates
result register        32     takes the sum three cycles after the slot ends
=====================  =====  ==========================================================

The lane copies of the activation mean the byte fans out to 16 flops and not to 16
multipliers.
The result register lets the next group start at once while the expansion requantizer
drains the 16 sums, one a cycle, into the depthwise array.

Depthwise array and line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel (r, c) with c > 0 completes the depthwise output (r-1, c-1), and the first pixel
of a row completes the last output of the row two above.
The 3x3 window of an output needs two rows from the line buffer and the row still in
flight.
The line buffer has two row slots of 16 columns x 128 channels, slot A in
``u_line_buffer_0`` and ``_1`` and slot B in ``u_line_buffer_2`` and ``_3``.
Word col x 8 + g of a pair holds the 16 channels of group g at one column.
A slot reads taps 0 to 2 from one pair and taps 3 to 5 from the other.

The taps of the current row come from flops.
The fresh group register collects the 16 bytes of the expansion requantizer.
The column delay keeps the two previous columns of the current row in two rings of eight group entries of
128 bits (2,048 flops).
Both rings turn eight times per pixel, once per group and 8 - G times more, so the group
being worked on is always at the ring tail.
Row r's column c-2 can only be written into the line buffer after the row two above has
been read at that column, and the column delay bridges that wait.
Each pair of line buffers sees three reads per slot and one write, or two at the first
pixel of a row.

Each depthwise lane is a single MAC with operand, weight and product registers and a
20-bit accumulator, and it runs the nine taps of a slot.
Its 20-bit result register is drained by the depthwise requantizer, one lane a cycle,
while the next group runs.
The tap words come from ``u_weights_depthwise``, and ReLU follows if
``relu_depthwise`` is set.
In pass 1 the output goes to the pooling partials, in pass 2 to the scale stage.

Pooling and gate
~~~~~~~~~~~~~~~~

Pass 1 adds each depthwise output into a 10-bit partial sum of its channel.
The partials sit in a ring of 128 x 10 bits that turns once per channel, so the channel
in hand is always at the ring tail.
Each partial is flushed into its pooled sum in ``u_pool_scale`` every fourth output
pixel, staggered by lane, so that lanes j with j = k modulo 4 flush at output pixel k.
Every pass-1 slot that gives output thus flushes four lanes of its group, with a read
and a write each.
The first flush of a job writes the partial, and the later ones add it to the word read.
The last partials are added when the mean is formed, without write-back.
Halo columns add nothing.

The gate starts once the last pass-1 pixel has been issued and the pooling has drained.
It runs whenever pass 1 has completed, also in a job that is aborted later, and the
status beat waits for it.
The gate takes over the projection lanes and the projection requantizer:

1. The Rproj records are read into the record ring (see below).
2. Each pooled sum is read, its last partial added, and the mean formed with
   ``pool_multiplier`` and ``pool_shift``.
   The means feed the projection lanes at one a cycle, and the lanes accumulate the
   reduce with weights from ``u_weights_reduce``.
   At ``cr`` above 16 each mean is replayed 16 cycles later into the second
   accumulator.
3. The reduce sums are requantized with their Rred records, and ReLU keeps the positive
   ones in a ring of reduced values.
4. The lanes accumulate the expand, one group of 16 channels at a time, with weights
   from ``u_weights_gate_expand``.
   The results are requantized with the Rge records, clamped to -128..128 and offset by
   128, and the scales are packed into six words per group in ``u_pool_scale``.

The gate weights reach the projection lanes through a multiplexer and a 128-bit register
in the gate channel of the floorplan.

The Rproj records of the 16 or 32 output channels are kept in a 32-entry register ring,
which turns once per drained output.
The gate loads it, and a ``LOAD`` clears its valid flag, so that it is loaded again
before the next pass-2 output.
Pass 2 therefore reads no projection record from ``u_pool_scale``.

In pass 2, ``pool_gate`` reads the six scale words of each slot, picks each lane's 9-bit
scale and forms the projection operand ``sat8((d * s + 128) >>> 8)``.
The product lies in -32,768..32,512, so the rounded value always fits in 8 bits and the
RTL has no clamp there.

Projection array
~~~~~~~~~~~~~~~~

Lane j serves outputs j and j + 16 with one multiplier and two accumulators.
Each operand arrives once from the scale stage or the gate.
When ``cout`` is above 16 it is replayed 16 cycles later from a 16-deep delay line into
the second accumulator, so one operand takes ceil(``cout``/16) cycles of the lanes.
The weights come from ``u_weights_projection`` or, for the gate, from the gate channel
register.
At the end of a pixel both accumulators move into two 32-bit result registers, which the
projection requantizer drains while the next pixel accumulates.
``output_packer`` puts 16 results into each 128-bit beat and zeros the channels at or
above ``cout``.

The slice script places the operand, product and accumulator registers of the expansion
and projection lanes.

=======================================  ==========================================================
Lane instance                            Registers
=======================================  ==========================================================
``u_expansion_array/lane[j].u_lane``     ``activation_q[7:0]``, ``weight_q[7:0]``,
                                         ``product_q[15:0]``, ``accumulator_q[31:0]``
``u_projection_array/lane[j].u_lane``    ``operand_q[7:0]``, ``weight_q[7:0]``,
                                         ``product_q[15:0]``, ``accumulator_q[63:0]``
=======================================  ==========================================================

The projection accumulator is packed as [1:0][31:0], with output j in bits 31:0 and
output j + 16 in bits 63:32.

Requantizers
~~~~~~~~~~~~

Each requantizer is a three-stage pipeline that takes one accumulator a cycle and gives
its result three cycles later:

1. four 16 x 8 partial products of the accumulator and the multiplier M, and the
   rounding constant,
2. their sum, which is the 48-bit product plus the rounding constant,
3. the arithmetic shift by S, saturation to INT8 (or the gate's clamp to -128..128) and
   ReLU where enabled.

The range check of stage 3 looks at the bits of the unshifted sum, so it runs beside the
shifter and not after it.
One instance serves the expansion, one the depthwise array, and one the projection,
the means and the gate.
The Rexp, Rdw and Rge words are read from the depthwise memory just before the lanes
that use them, and each is held in a register of six records.
The projection instance takes Rproj from the record ring, Rred from ``u_pool_scale`` and
the mean's record from the ``JOB`` descriptor.

Schedule
--------

A pixel is G = ceil(``cexp``/16) slots, and a slot lasts 16 or 32 cycles.

=======  ==========================================================
Pass     Slot length in cycles
=======  ==========================================================
1        16, or 32 when ``cin`` > 16
2        16, or 32 when ``cin`` > 16 or ``cout`` > 16
=======  ==========================================================

The floor of 16 cycles comes from the depthwise side.
A slot needs 15 words from ``u_weights_depthwise`` (9 tap words and 3 record words each
for the expansion and depthwise requantizers), and each of those two requantizers must
take 16 results.
At ``cin`` above 16 the expansion needs more than 16 cycles.
In pass 2 at ``cout`` above 16 each of the slot's 16 operands costs the projection lanes
two cycles.
Slots start only on the 16-cycle boundary, so a slot that needs more than 16 cycles
takes 32.
This keeps every offset below in a fixed phase of 16, and it only slows jobs with
``cin`` 17 to 31.

=============================================  =========  =========  ==============
Shape (``cin``, ``cexp``, ``cout``)            Pass 1     Pass 2     Pass-2 pixel
=============================================  =========  =========  ==============
16, 64, 16 (workload)                          16         16         64
8, 64, 16                                      16         16         64
16, 64, 32                                     16         32         128
24, 40, 32                                     32         32         96
32, 128, 32 (largest)                          32         32         256
16, 16, 16                                     16         16         16
16, 16, 32                                     16         32         32
=============================================  =========  =========  ==============

The pass-2 pixel is the steady rate with ``m_axis_tready`` high and the input never idle.
The output credits of section Stream interface cover the fastest of these rates, so no
shape waits for them.

Every unit acts at fixed offsets of a slot, counted in cycles from the end of its
expansion slot.
An offset is the cycle in which the word is at the memory or lane.

===============================================  ============================================
Step                                             Offsets
===============================================  ============================================
Expansion results drained into the requantizer   4 to 19
Depthwise tap reads                              11 to 23
Depthwise results drained into the requantizer   28 to 43
Depthwise outputs ready                          32 to 47
Scale reads on ``u_pool_scale`` (pass 2)         30 to 44
Pooling flushes on ``u_pool_scale`` (pass 1)     31 to 48
Projection operands                              34 to 49, and 50 to 65 for outputs j + 16
===============================================  ============================================

Slots start 16 or 32 cycles apart, so two steps whose offsets differ modulo 16 never meet
on a shared port.
Assertions in the RTL check that the depthwise memory, ``u_pool_scale`` and the
projection operand have at most one user a cycle.
With the Rproj records in the record ring, a pass-2 pixel of one group (``cexp`` up to
16) needs only its 6 scale reads on ``u_pool_scale`` in its 16 or 32 cycles.

The outputs that pixel row r completes (output row r-1) end during the first pixel of
row r + 1, so rows follow without a gap.
After the last input row of a strip the sequencer adds a row of internal pixels and one
more pixel, which read no input, before it takes the next strip.
That costs about one row of pixel slots per strip and pass.

We make one exception.
In a one-strip job whose pass-2 strip has the same width as pass 1, the first row of
pass 2 and the first pixel of its second row take the place of those internal pixels,
and the border masks keep the two passes apart.
Pass 1 waits at its last row until the next header is in view.
If a ``LOAD``, another header, an abort or a strip of another width comes first, pass 1
is finished with internal pixels.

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
The testbench compiles its own simulation models of the three macros and of the clock
gate cell.

The table below gives how busy each memory port is, counted per slot of the pass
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
                           (2 at a row start)                                (2 at a row start)
``u_pool_scale``           4 flush reads and   Rproj, pooled-sum and Rred    6 reads
                           4 writes            reads, 6G writes
=========================  ==================  ============================  ========================

The depthwise memory serves three slots in each 16-cycle phase, each at its own offset.
The phase is the offset modulo 16, and one phase is left free.
The gate reads its Rge words only while no slot runs.

=======  ==================  ========
Phase    Word                Offset
=======  ==================  ========
0        Rdw word 1          32
1        tap 4               17
2        Rexp word 0         2
3        tap 5               19
4        tap 6               20
5        tap 7               21
6        Rdw word 2          38
7        tap 8               23
8        Rexp word 1         8
9        free
10       Rdw word 0          26
11       tap 0               11
12       tap 1               12
13       tap 2               13
14       Rexp word 2         14
15       tap 3               15
=======  ==================  ========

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

Scale path
~~~~~~~~~~

The scale path runs from the address register of ``u_pool_scale`` to the lanes'
``operand_q``.
Its stages are the read data, the scale word register, the product of the depthwise
output and the scale, the shared operand register with the rounded operand, and the
lane copy ``operand_q``.
A scale word holds the scales of three channels (two in words 4 and 5), and the scale
word register keeps it while these channels pass at one a cycle.
The latency therefore depends on the scale's place in its word, and is fixed for each:

==============================  ==================
Scale in its word               Cycles
==============================  ==================
First (every word)              5
Second (every word)             6
Third (words 0 to 3)            7
==============================  ==================

The scale path is thus 7 cycles at most, within the specification's limit of 8.
The assertion ``scale_path`` in ``pool_gate`` checks the first scale of every word in
every testbench run.

``make check-scale-latency`` measures every scale.
It runs the workload in the simulator once as it is and once for each scale of a sampled
read with bit 8 of that scale flipped, and counts the cycles from the load of the address
register to the first change in any ``operand_q``.
Flipping bit 8 moves the product by 256 times the depthwise output, so the operand moves
by exactly that output.
A zero depthwise output hides its scale, because it gives a zero operand with any scale.
For example, read 50 of the workload (word 2 of group 0, channels 6 to 8) has a zero
output on channel 6, so a change of its whole word first shows on channel 7 after 6
cycles, and read 101 (word 5, channels 14 and 15) has zero outputs on both channels and
shows no change at all.
The check therefore samples two reads of each of the six words, early and late in pass 2,
whose channels all have nonzero outputs in the workload case, and it fails on any read
that it cannot measure.
It reports the worst latency of the sampled reads.
On the frozen RTL, with the check of commit 90871a8, it gave 7 cycles on each of the eight
reads of words 0 to 3 and 6 cycles on the four reads of words 4 and 5:

.. code-block:: text

   PASS scale_latency: 7 cycles from the scale SRAM address register to the projection operand registers, the worst of 12 sampled reads (limit 8)

Throughput
----------

At the workload shape a pixel is four slots of 16 cycles, 64 cycles in each pass.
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
A bubble of one cycle per slot would cost 1,568 cycles, so the slot schedule must have
no gap at all.
The ``JOB`` and the ``LOAD`` packets come before the window, 372 beats at the workload,
and the testbench reports the count from the ``JOB`` header apart.
With them the workload run takes 26,827 cycles (``FIGURE job_cycles``).

The workload run prints ``FIGURE block_cycles`` and ``FIGURE lanes``, and the sign-off
goal scales the count to 16 lanes.

Size
----

The first synthesis gives 51,344 cells, 13,513 of them registers, against the 49,000
cells planned.
The plan expected 45,000 cells from the units and the rest from timing repair.
Repair is not in these figures yet, so the layout will add to them.
Most of the excess is in the pooling and gate unit.
It holds about 3,060 flops (the partial ring, the Rproj ring, the ring of reduced values
and the gate channel weight register), where the plan counted only the 1,280 flops of
the pooling partials.
The stream interface and the expansion array also came out above their estimates.
A flat synthesis of the same RTL gives 50,077 cells.
The memory maps assume 16 lanes, so a smaller ``LANES`` needs new maps and a new review.

The macros take 8,500 um2: five 16.72 x 84 um memories (7,022 um2), four 8.36 x 33.6 um
register files (1,124 um2) and one 8.36 x 42 um memory (351 um2).
We estimate the standard cells at 7,750 um2 (about 0.16 um2 a cell).
At 54% starting utilization the core needs (7,750 + 8,500) / 0.54, about 30,100 um2.
A 1.3:1 rectangle of that area with its long side west is 152 um wide and 198 um tall.
The core is sized again from the synthesized cell area in the layout, and the macro map
below is shifted to fit.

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
It stands above ``u_pool_scale``, facing west, and ``u_pool_scale`` stands at x 110.1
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

Spare cells
-----------

The base layers will be frozen at the next release, so a later functional fix must be
possible in metal alone.
For that the placement stage adds groups of spare cells, each with the same 18 LVT cells.

=================  ======  ==============================================================
Cell               Count   Use in a fix
=================  ======  ==============================================================
INVx2              3       inversion of an enable or a condition, a delay pair
NAND2x1, NOR2x1    2 each  an added term, or an inverter with one input moved
AOI21x1, OAI21x1   1 each  a term added to an existing condition
AOI22x1, OAI22x1   1 each  two conditions merged
AO22x1             1       a 2:1 multiplexer with one inverter for the select
XOR2x1             1       a compare bit, or an inverter that a tie can switch off
SDFHx1             2       a state bit or a pipeline stage
TIELOx1, TIEHIx1   2, 1    the ties of the group
=================  ======  ==============================================================

The mix follows the control logic, where fixes are most likely: the sequencer's slot
and phase decisions, the header and beat counts of the input stream, the pooling and
gate control, and the output packing with its credits.
Such a fix adds a term to an enable, inverts a polarity, or adds a state bit, so the
group holds small gates and two flops.
ASAP7 has no multiplexer cell, so an AO22 and an inverter stand in for one.

Placement
~~~~~~~~~

``flow/spares.tcl`` runs in the placement stage after detailed placement, once the scan
chains are stitched, so the spare flops stay out of the chains.
A group is placed at every cell of a 5 x 5 grid over the core that holds at least a
quarter of the mean number of logic cells, which leaves out cells taken mostly by
macros.
Each of the four control units gets four more groups.
A unit's cells are found by their instance names (``u_sequencer``, ``u_stream_in``,
``u_pool_gate``, and ``u_output_packer`` with ``u_stream_out``), cut into four equal
shares along the long side of their bounding box, and each share gets a group at the
cell nearest its centroid.
The cells of a group are put down around that point and legalized, and then fixed
(FIRM), so that the later stages leave them where the map puts them.
The stage writes the map (``results/spare_map.tsv``: group, instance, cell, x and y in um)
and a report of utilization and of groups by unit (``reports/3_spares.rpt``).

The build of commit 192e1c1 (``make final views NUM_CORES=4``) placed 702 spare cells in
39 groups, 23 on the grid and 16 by the units.
They take 86.4 um2, and utilization at placement rose from 58.38% to 58.67%.
A unit's region below is the box that holds the middle 80% of its cells in each
direction, and a group counts where its anchor lies.

==============  ======  ==========================  ======  ======================
Unit            Cells   Region (um)                 Groups  Groups per 1,000 um2
==============  ======  ==========================  ======  ======================
Sequencer       319     10.7,106.5 to 69.3,160.8    10      3.1
Input stream    766     7.7,109.2 to 62.1,137.6     5       3.2
Pool and gate   3,062   16.0,50.1 to 116.7,102.5    10      1.9
Output stream   655     4.1,80.1 to 13.4,175.1      6       6.8
Whole core      54,748  153.0 x 199.0 core          39      1.3
==============  ======  ==========================  ======  ======================

Ties and names
~~~~~~~~~~~~~~

Every input is tied through a tie cell of its group to the value that does not control
its gate, so that a fix can use part of a gate.
NAND inputs are tied high, so a NAND2 with one input moved to a signal is an inverter,
and all other inputs are tied low.
A tie cell drives at most 18 inputs.
Every output drives a net of its own with no load, which a fix reconnects.
Every instance and net name starts with ``spare_``: a cell is
``spare_GROUP_CELL_N`` (``spare_sequencer_2_NAND2x1_1``), a tie net
``spare_GROUP_low_N`` or ``spare_GROUP_high_N``, and an output net is the instance name
with the pin name added.
The spare cells are dont_touch, so timing repair never uses, resizes or removes them.

Spare flops and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~

In a first build the spare flops' clock pins were tied low.
The layout tool's ``check_setup`` then counts each of them as an unclocked register, and
the placement stage, which requires that check to be clean, stops on them.
The sign-off's constraint check, run early on the same placed layout with the clock pins
tied, did not object, so the choice is ours and not the sign-off's.
We keep the flow's check as it is, and the spare flops take the clock like any register.
Their clock pins are joined to ``core_clk`` before the clock tree, and the tree builder
hangs each of them on the nearest leaf net of its quadrant, with D, SI and SE tied low.
They get dont_touch only once the tree is built, because the tree builder stops on a
dont_touch sink.
A fix that uses a spare flop thus finds its clock already there and changes no clock
wire.

The 78 spare flops add 0.46 fF of clock pin each, and the tree builder counts them when
it balances the leaves.
A fix that needs a flop on a gated branch moves its clock pin to the nearest leaf net
behind that gate.
That adds about 1 fF to the net (the pin and a few um of wire).
The leaf drivers are BUFx6f, BUFx8 and BUFx12, which at SS take 0.9, 0.7 and 0.5 ps
more for each fF, so the sinks of that leaf arrive under 1 ps later and those of the
leaf that the flop leaves under 1 ps earlier.
That is small against the tree's skew bound of 20 ps, and the fix's own sign-off run
measures it.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only fix is a change script in ``eco/`` that ``flow/7_metal_eco.tcl`` applies to a
copy of ``results/6_final.odb`` (``make eco-trial`` runs the trial change).
The script may only move pins from net to net (``eco_connect``), and the stage stops if a
cell was added, removed, moved or resized.
It destroys the wires of every net whose pins changed, routes them again inside an
incremental global route, and writes the DEF, netlist and GDS into a folder of its own.
A sign-off configuration of its own compares the result with the routed DEF, keeping the
base layers, the pins and the outline.

Release 1.2: interrupt at the end of every job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the descriptor field ``irq_on_done`` (bit 66), which sets ``irq`` at the
edge that takes the job's status beat, as a metal-only change of release 1.1.
The frozen RTL and the scripts that build release 1.1 stay as they are.
``eco/irq_on_done.patch`` holds the RTL change and ``eco/irq_on_done_bench.patch`` the
testbench, model and case change, and ``make eco-source`` applies both to a copy in
``build/peipus_se/eco_source``.
``make eco-synth`` synthesizes that copy, which gives the reference netlist of the
change's equivalence check, and ``eco/design.json`` describes the patched design to the
sign-off.

In the RTL, ``stream_in`` loads the register ``irq_on_done`` from ``s_axis_tdata[66]`` in
every cycle of ``STATE_JOB_BODY``, and ``stream_out`` sets ``irq`` on
``status_taken && (head_data_q[7] || irq_on_done)``.
The enable leaves out ``accept`` on purpose, because ``s_axis_tvalid`` has the least setup
slack of any input and a load enable with ``accept`` would add a load and gates to it.
The input side is ready in every cycle of ``STATE_JOB_BODY`` and leaves that state only at
the edge that accepts the descriptor beat, or at reset, so the register ends with the
accepted beat's bit.

One register is enough, for three reasons:

- The next ``JOB`` header is held with ``s_axis_tready`` low until the running job's status
  beat has been taken, because ``header_go`` is low in ``JOB_FINISHED`` and waits for
  ``status_outstanding_q`` to clear in ``JOB_NONE``.
  An order-error ``JOB`` is held the same way, since ``header_go`` is low for a ``JOB`` in
  ``JOB_ABORTED``.
  Once the beat is taken, ``ready_q`` rises one edge later, the header is accepted at the
  next edge, and ``STATE_DECODE`` and ``STATE_CHECK`` come before ``STATE_JOB_BODY``, so
  the register can load the next descriptor's bit at the fifth edge after the status beat
  at the earliest.
  The patched testbench's order-error case checks that ``s_axis_tready`` stays low.
- Every aborted job has bit 7 of its status beat set, so its ``irq`` is set whatever the
  register holds.
- After a reset a status beat without an error needs a whole job, with its ``JOB`` packet,
  so a descriptor has been accepted before it, and the register holds that descriptor's
  bit.
  The register has no reset, like the other descriptor registers.

The change script ``eco/irq_on_done.tcl`` builds this from spare cells on a copy of release
1.1's routed database (``make eco``).
The register is the spare SDFHx1 of the ``stream_in`` group nearest the input buffer of
``s_axis_tdata[66]``, and its load mux and state decode use that group's gates:
``NOR2(~s0, ~s1)`` and ``NAND2(~s2, ~s3)`` decode ``STATE_JOB_BODY`` (4'b0011) with an
inverter, a second NAND2 and an inverter give both polarities of the enable, and an AOI22
with the inverted input bit and the register's ``QN`` is the mux.
The OR is a NAND2 of the two flops' ``QN`` outputs, in the spare group nearest the gate of
the ``irq`` set term, and it replaces only that gate's input from ``head_data_q[7]``, so
the path from ``m_axis_tready`` through ``status_taken`` is untouched.
The register's clock arrives about 28 ps after the reference register of the input
delays at FF, so three spare inverter pairs delay the port path for hold.
The register joins the chain of the nearest stitched flop, just ahead of it, with that
flop's scan enable and scan input, and its ``QN`` drives that flop's scan input.
The stage writes the new chain table and ``spare_use.tsv``, and the spare map of the ECO's
results gains a column with the use of each spare.
The ECO's database keeps the block's file names in ``build/peipus_se/eco/results``, so the
extraction, views, hand-off and the project's own checks run on it unchanged.

Speed grade at 1.25 GHz (release 1.3)
-------------------------------------

Release 1.3 is release 1.2's function hardened again at 800 ps (1.25 GHz), for a core whose
L1 and MAC array run at that clock.
Its RTL is the frozen RTL with the ``irq_on_done`` patch of release 1.2 and one patch for speed,
``grade/speed/stream_in_enables.patch`` (section Input stream below).
The testbench, its cases and the model are release 1.2's and are not changed.
The grade is its own build in ``build/peipus_se_1250mhz``: ``make grade`` runs the same stage
scripts on a patched copy of the sources, ``make grade-signoff`` signs it off with the
configuration ``signoff/peipus_se_1250mhz.toml`` and runs the project's own checks, and
``make grade-handoff`` collects its hand-off set.
Release 1.2 is built and signed off by ``make signoff`` as before.
In the grade the register ``irq_on_done`` comes out of synthesis like any other flop, so its 702
spare cells are all free.

The grade keeps release 1.2's die of exactly 157.356 x 203.310 um, its macro positions and
orientations, its signal pins and the M8 and M9 straps that are its supply pins.
The abstract LEF is therefore equal to release 1.2's line for line, and the grade drops into the
same site.
The port budgets stay absolute (360 ps in, 400 ps out on the streams, 450 ps on ``done`` and
``irq``), because we do not assume that the neighbours get faster.
Every other target holds as at 1.12 GHz, the workload's 27,000 cycles (21.6 us at 800 ps)
included.
The settings that differ are in ``flow/grade_1250mhz.tcl``, which the grade reads after the
common settings.

==============================  ===========================  ===================================
Item                            Release 1.2                  Grade
==============================  ===========================  ===================================
Clock period                    893 ps                       800 ps
RTL                             Frozen RTL and               The same, and the input stream
                                ``irq_on_done``              patch
Input pins                      Left to repair               One buffer at each input pin, whose
                                                             port net repair leaves alone
                                                             (``port_buffers_at_pins``)
M5 straps over the SRAMs        2.7 um pitch                 1.35 um pitch
                                                             (``sram_m5_strap_pitch``)
Setup margin of the ECO stage   5 ps                         20 ps (``eco_setup_margin``)
Skew bound inside each tree     20 ps                        30 ps (``tree_max_skew``)
SRAM power in the limits        3.0, 1.5 and 0.8 mW          3.35, 1.68 and 0.90 mW
Floorplan check                 54% starting utilization     Outline exactly, starting
                                within 0.5 points            utilization reported
                                                             (``outline_exact``)
==============================  ===========================  ===================================

The grade's figures below come from the runs named in each table.
The release build's routed DEF equals that of development build r4 byte for byte, and its
sign-off and own checks gave the same figures (release record of release 1.3), so r4's
figures are release 1.3's.

====================  ==========================================================================
Run                   What it is
====================  ==========================================================================
first route           Run record "1.25 GHz grade: first route at 800 ps", release 1.2's RTL and
                      layout settings with the grade's constraints
grid trials           Run record "1.25 GHz grade: power grid over the SRAMs"
input stream          Run record "1.25 GHz grade: input stream enables, input buffers and the
                      clock tree", the grade built with and without the RTL patch
development build r4  ``make grade-report`` with the grade's RTL and settings, the patched build
                      of "input stream", timed by
                      ``signoff run signoff/peipus_se_1250mhz.toml --only slack,electrical,``
                      ``clocks,power,ir,corners,parasitics,placement,grid,routing,macros``
                      and checked by ``make grade-checks grade-check-floorplan-final``
====================  ==========================================================================

Period budget
~~~~~~~~~~~~~

The period is 93 ps shorter than release 1.2's, which had +50.3 ps of setup slack at SS, so
release 1.2's netlist would miss by about 43 ps.
The grade's own synthesis at 800 ps gave 54,243 cells and macros in 16,446 um2, a starting
utilization of 54.6% in release 1.2's core, and placement repair swapped the late cells to SLVT.
The first route then met 800 ps with +47.1 ps, and its worst internal path shows where the period
goes.
It runs from ``u_pool_gate.requant_record[2]`` to ``u_projection_requantizer.product_10_q[24]``,
the first stage of the projection requantizer, where the record's multiplier meets the
accumulator.

==============================================================  ========  ===========
Part of the period, SS                                          ps        Run
==============================================================  ========  ===========
Launch clock at ``requant_record[2]``, late                     323.2     first route
Capture clock at ``product_10_q[24]``, early, after the edge    279.5     first route
Pessimism given back on the shared clock path                   30.5      first route
Clock, launch less capture less pessimism                       13.2      first route
Clock-to-output (SDFHx1)                                        77.6      first route
Logic, 18 gates                                                 608.5     first route
Setup time                                                      26.6      first route
Setup uncertainty                                               27.0      first route
Slack                                                           47.1      first route
Sum, the period                                                 800.0
==============================================================  ========  ===========

The 5% OCV derate is inside these figures.
It adds about 33 ps to the clock-to-output and logic (5% of 653 ps) and about 7 ps on the two
clock branches that launch and capture do not share.
On the shared part, from the clock pin to the first tree buffer of the south-west quadrant, the
clock reads 241.6 ps late and 211.2 ps early, and the timer gives that difference back as the
pessimism above.
The insertion delay itself cancels, so only the difference between the two registers' clocks
costs time.

An input path has less.
Its input delay of 360 ps counts from the late clock of the reference register, the register
nearest the mean arrival, and no pessimism is given back between that register and the capture
register.
So an input path gets 800 - 360 - 27 ps of uncertainty, less the capture register's setup time,
less that register's clock offset from the reference.
For ``s_axis_tvalid`` in the first route:

==============================================================  ========  ===========
Part of the period, SS                                          ps        Run
==============================================================  ========  ===========
Period                                                          800.0
Input delay from the reference register's clock                 -360.0
Setup uncertainty                                               -27.0
Setup time of ``u_stream_in.ready_q``                           -16.5     first route
``ready_q``'s clock ahead of the reference's                    -48.4     first route
Left for the port net, the input buffer and the logic           348.1     first route
Used, port net 3.9 ps, input buffer and 10 gates 293.2 ps       297.1     first route
Slack                                                           +50.9     first route
==============================================================  ========  ===========

Here ``ready_q`` is clocked at 276.7 ps early and the reference at 325.1 ps late.
At nominal delays ``ready_q`` is clocked about 18 ps before the reference, and the derate, late on
the reference and early on ``ready_q``, adds about 30 ps.
An input path thus has about 350 ps for its logic, where an internal path has about 730 ps for
its clock-to-output and logic.

The ECO stage repairs setup to 20 ps on the routed parasitics, so that at least 15 ps are left at
SS after the nets that it routes again are extracted.
The grade then times as below, with release 1.2's figures from the Peipus-SE integration notes.

=======================  ==================================  ===============  ====================
Check                    Grade                               Release 1.2      Run of the grade
=======================  ==================================  ===============  ====================
Setup, SS                +27.1 ps, ``s_axis_tvalid`` to      +50.3 ps         development build r4
                         ``u_stream_in.ready_q``
Setup, TT and FF         +134.9 ps and +191.6 ps                              development build r4
Internal setup, SS       +33.1 ps, to                                         development build r4
                         ``u_stream_in.strip_beats_q[18]``
Hold, SS                 +29.8 ps                                             development build r4
Hold, FF, both modes     +14.4 ps                            +13.2 ps         development build r4
=======================  ==================================  ===============  ====================

The internal figure is the layout tool's timing on the sign-off's extraction.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT only, and SLVT enters only where timing repair swaps a cell on a data path
that is late.
Repair stops once a path meets its margin, so only the cells of the worst paths change, and we
expected a few percent, far below the specification's 32%.
In the first route 11 of the 18 gates of the worst internal path were SLVT.

The clock tree stays LVT.
An LVT BUFx2 is 1.74 times slower at SS than at FF, an SLVT one 1.63 times, so two branches
balanced at SS, one of each, would arrive 6 to 7 ps apart at FF, which is more than the 5 ps of FF hold
margin above 8 ps.
Hold repair adds LVT buffers.

============================  =========================  ======  ===================  ====================
Build                         SLVT cells                 Share   Clock tree           Run
============================  =========================  ======  ===================  ====================
Release 1.2                                              0.3%    LVT                  run record
                                                                                      "Release 1.2"
Grade, release 1.2's RTL      4,024 of 71,513            5.6%    LVT                  first route
Grade                         2,034 of 72,052            2.8%    892 cells, all LVT   development build r4
============================  =========================  ======  ===================  ====================

In development build r4 the projection array had 3.6% SLVT and the depthwise requantizer 3.9%,
the highest of the units, and cells that feed registers of several units 12.9%.
All but one of its 12,948 hold buffers are LVT (counted in its routed DEF).
The share moves from build to build as repair finds different late cells, and stays far under
the limit in both.

Clock tree
~~~~~~~~~~

The trunk, the H-tree, the quadrant taps and the SRAM clock buffers are built as in release 1.2.
Below each tap and each clock gate, the tree builder makes a tree whose sinks may differ by at
most ``tree_max_skew``, and the branches are then padded up to the latest one.
At 20 ps, the trees over the scattered registers of two quadrants and of one gated array took
five levels on the grade's placement, and the padding raised every branch to 370.4 ps at SS,
over the 350 ps limit.
At 30 ps no tree took more than four levels, and the branches met at 335.5 ps on the same
placement (clock tree trials of "input stream").
One level of BUFx12 costs 35 to 45 ps at SS, and because every branch is padded up to the
deepest tree, one level less in that tree lowers the insertion of the whole block by about as
much.
Release 1.2 keeps 20 ps.

The port budgets need every port register within 30 ps of the mean arrival, which the insertion
check and the sign-off's port skew check measure.

======  ============  =====================  ===========  ====================  ====================
Corner  Latest pin    Register arrivals      Mean         Port registers,       Run
                                                          farthest from mean
======  ============  =====================  ===========  ====================  ====================
SS      323.5 ps      285.8 to 322.2 ps      305.9 ps     16.2 ps               development build r4
TT      240.7 ps      219.7 to 240.4 ps      232.3 ps     8.2 ps                development build r4
FF      197.1 ps      181.1 to 197.1 ps      189.6 ps     6.2 ps                development build r4
======  ============  =====================  ===========  ====================  ====================

The looser bound did not widen the spread of the block's arrivals.
Release 1.2's registers arrive at 284.8 to 323.4 ps at SS (Peipus-SE integration notes, section
Clock), and the grade's at 285.8 to 322.2 ps.
The sign-off measures 18.4 ps at SS over its 865 port registers, which include the scan ports,
and FF hold is +14.4 ps in both modes against the 8 ps floor.

Input buffers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Each input port, the scan inputs included, drives one buffer placed at its pin, and the net from
the pin to that buffer is dont_touch for repair.
The buffers are there for the Liberty views.
A view holds a port's net as one pin capacitance, so a driver in the top sees none of the net's
resistance.
In release 1.2 four scan inputs had long nets inside the block (9.7 fF at ``scan_in[7]``), and
their views read hold up to 3.7 ps kinder than the block (Peipus-SE integration notes, section
Views).
With a buffer at every pin each port net is a few um long, so the grade's Liberty read-back holds
the views to 3 ps kinder than the block, where release 1.2's check allowed 5 ps.

The port net must be left alone because hold repair would otherwise put its delay there.
The first build with the buffers but without the guard put three hold buffers on the port net of
``s_axis_tdata[0]``, ahead of its pin buffer, where they delayed every branch and left that path
+8.7 ps of setup ("input stream").
With the net left alone, hold delay goes behind the pin buffer, on the branches that need it.

Input stream
~~~~~~~~~~~~

In release 1.2, ``accept`` (``s_axis_tvalid && ready_q``) drives ``pixel_write`` and from it the
enables of the four slot clock gates of ``stream_in``.
Our estimate before the first route put ``s_axis_tvalid`` at about -42 ps at 800 ps with that
logic, and SLVT could not recover it, because hold buffers on its shared port net cost at FF what
SLVT gains at SS.
The grade's patch decodes the slot gate enables from ``ready_q``, ``state_q`` and the write
pointer, so that the target slot loads in every ready cycle and ``accept`` only sets the valid
bit and moves the pointer.
Port behaviour does not change, cycle for cycle.
The locked testbench passes unchanged on the grade's RTL (15 of 15 runs, 98.8% of lines and 98.9%
of branches covered), and a bounded check of ``stream_in`` against release 1.2's
(``make grade-stream-in-equivalence``, 16 cycles from reset) finds its ports and the slot
contents that a reader takes equal.
That check is not a full proof.

On our layouts the change did not gain setup.
The estimated miss never occurred, since the first route with release 1.2's RTL had +50.9 ps on
that port.

=====================================================  ================  ================  ============
Path                                                   Without patch     With patch        Run
=====================================================  ================  ================  ============
``s_axis_tvalid`` to ``ready_q``, setup, SS            +60.9 ps          +25.3 ps          input stream
``s_axis_tvalid`` to a slot gate enable, setup, SS     +77.7 ps          no path           input stream
``s_axis_tvalid``, worst hold, FF (``pass_q``)         +23.0 ps          +33.2 ps          input stream
Worst setup of the block, SS                           +43.7 ps          +25.3 ps          input stream
Worst hold of the block, FF                            +14.4 ps          +14.4 ps          input stream
=====================================================  ================  ================  ============

The patch takes the port off the four clock gates and gives its hold 10 ps more, but in the
patched build its path to ``ready_q`` runs through 13 gates and one 21.6 ps hold buffer behind
the pin buffer, against 10 gates without the patch.
The patch does not touch ``ready_q``'s logic, so the difference lies in how synthesis mapped and
placement laid out the two netlists.
Both builds meet the aim of 15 ps at SS.
We kept the change as the plan and its review decided, and ``s_axis_tvalid`` to ``ready_q`` is the
worst setup path of the grade (+27.1 ps at sign-off in development build r4).

Power
~~~~~

Every switching figure scales with the clock, so the estimate takes release 1.2's power groups
(Peipus-SE integration notes, section Power) times 893/800 (1.116).
The specification's SRAM figures are scaled the same way and rounded up to 3.35 mW for each
256x128, 1.68 mW for each 128x64 and 0.90 mW for the 256x32, 24.4 mW in all, which the grade's
locked limits hold.
SLVT leaks about ten times as much as LVT in the TT views, so SLVT at the full 32% would raise the
leakage from 1.4 to about 5.3 mW.
Together that gave the plan's estimate of 112 mW.

=============================  ===========  ===============  ========  ====================
Group, TT, workload            Release 1.2  Grade, estimate  Grade     Run of the grade
=============================  ===========  ===============  ========  ====================
SRAM macros                    65.8 mW      73.4 mW          73.4 mW   development build r4
Registers                      15.8 mW      17.6 mW          17.5 mW   development build r4
Combinational logic            8.3 mW       9.3 mW           9.8 mW    development build r4
Clock network                  7.2 mW       8.0 mW           7.1 mW    development build r4
SLVT leakage at 32%                         3.9 mW
Block                          97.0 mW      112 mW           107.8 mW  development build r4
Of the block, leakage          1.4 mW       5.3 mW           1.41 mW   development build r4
Energy of the workload         2,334 nJ                      2,325 nJ  development build r4
=============================  ===========  ===============  ========  ====================

The measured block is about 4 mW under the estimate, which is the SLVT leakage that did not come,
because repair put SLVT on 2.8% of the cells and not 32%.
The first route read 107.4 mW with 1.43 mW of leakage, and the grid trials' rebuild 107.5 mW with
1.40 mW.
The SRAM figure adds the limits' 24.4 mW to what the macros' typical Liberty views give, 49.0 mW
against 44.0 mW at 893 ps, so it is an estimate.
The workload takes 21.57 us at 800 ps, and its energy is that of release 1.2 within 0.4%.

Static drop
~~~~~~~~~~~

Release 1.2 dropped 1.86% on VDD at ``u_line_buffer_0`` (Peipus-SE integration notes, section
Power).
Scaled by 893/800, the same grid gives about 2.08%, over the 2% limit, and SLVT leakage would add
to it.
The first route, with release 1.2's grid and 5.6% SLVT, measured 2.05% (14.4 mV).
The four line buffers draw about 8.5 mW each in 282 um2, the densest load of the block, and their
current runs along the M5 straps over them (2.7 um) and the M6 straps (5.4 um) to M7.
The grid trials rebuilt the grid on the first route's layout and replayed the sign-off's drop
analysis on each.
Halving the M5 pitch over the SRAMs and line buffers took the drop to 1.77%, 14% less.
M6 at half the pitch did more, but took the horizontal tracks that reach the line buffers' pins,
and M5 over the whole core hardly helped.
The grade therefore has M5 straps at 1.35 um over every macro, and the core grid, M7, M8 and M9
are as in release 1.2, so the supply pins do not change.

=============================================  ==============  ==============  ====================
Grid                                           VDD             VSS             Run
=============================================  ==============  ==============  ====================
Release 1.2's grid, release 1.2 at 893 ps      1.86%, 13.0 mV  1.62%, 11.3 mV  integration notes
Release 1.2's grid, grade                      2.05%, 14.4 mV  1.82%           first route
Grade's grid, replayed on the first route      1.77%                           grid trials
Grade's grid, grade rebuilt                    1.77%, 12.4 mV  1.65%           grid trials
Grade's grid, grade                            1.80%, 12.6 mV  1.63%, 11.4 mV  development build r4
=============================================  ==============  ==============  ====================

The grade's grid is the one with M5 at 1.35 um over the SRAMs.
The worst points stay at ``u_line_buffer_0`` on VDD and ``u_line_buffer_2`` on VSS.
The drop rests on the SRAM power of the limits and on the macros' typical views, so it is an
estimate, like release 1.2's.

Power recovery at 1.12 GHz (release 1.4)
----------------------------------------

Release 1.4 is release 1.2's function at 893 ps with the memories' clock pins and one register
bank gated, laid out again in release 1.2's site, so that it can take release 1.2's place.
Its RTL is the frozen RTL with the ``irq_on_done`` patch and one patch for power,
``lp/power/clock_gates.patch``, whose hunks carry their reasons from release 1.2's power report.
The testbench, its cases and the model are release 1.2's and are not changed.
The part is its own build in ``build/peipus_se_lp``, made by the same stage scripts as the grade
(``flow/part.mk``): ``make lp`` builds it, ``make lp-signoff`` signs it off with
``signoff/peipus_se_lp.toml`` and runs the project's own checks, and ``make lp-handoff``
collects its hand-off set.
Its settings are in ``flow/power_recovery.tcl``.

Everything of release 1.2 stays: the period, port budgets, uncertainty, derates, the insertion
cap, the limits on SLVT, the scale path, slices, hold, scan, spare cells and the workload, and
the die of exactly 157.356 x 203.310 um with its macros, signal pins and M8 and M9 straps.
The abstract LEF is equal to release 1.2's line for line.
The power grid is release 1.2's, so that the static drop compares with it.

The figures below come from these runs.
The release build's routed DEF equals that of the development build that was signed off, so the
two give the same figures (release record of release 1.4).

====================  ==========================================================================
Run                   What it is
====================  ==========================================================================
release 1.2 power     Run record "Release 1.2: where the power goes", the sign-off run of
                      release 1.2's database split by ``scripts/power_breakdown.py``
first routes          Run record "Release 1.4: first placement, clock tree and routes"
release               Release record of release 1.4: ``make lp-signoff``, the hand-off and its
                      check, and the release run on a clean clone
====================  ==========================================================================

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2 draws 97.0 mW at TT over the workload.
The macros' views charge 1.345 pJ on every edge of every clock pin, whether or not the port is
enabled, which is 3.0 mW a pin at 893 ps and 42.2 mW over the fourteen pins.
A port is busy in the cycles where its enable is 1, which we read from the activity of the
workload run.
Gating each pin with its port's own enable leaves 3.0 mW times the busy share, and the gates
save 31.5 mW.

===========================  ==========  ============  ============  =========  ========
Memory                       Pins        Busy          Plain job     Before mW  After mW
===========================  ==========  ============  ============  =========  ========
``u_weights_expansion``      clk         93.3%         90.3%         3.27       3.06
``u_weights_depthwise``      clk         90.9%         91.1%         3.38       3.21
``u_weights_projection``     clk         46.8%         90.3%         3.15       1.54
``u_weights_reduce``         clk         0.5%          0%            3.14       0.14
``u_weights_gate_expand``    clk         0.5%          0%            3.14       0.14
``u_line_buffer_0``          rclk, wclk  17.2%, 3.1%   17.2%, 3.2%   6.16       0.75
``u_line_buffer_1``          rclk, wclk  17.2%, 3.1%   17.2%, 3.2%   6.16       0.75
``u_line_buffer_2``          rclk, wclk  16.1%, 2.9%   16.1%, 2.9%   6.19       0.72
``u_line_buffer_3``          rclk, wclk  16.1%, 2.9%   16.1%, 2.9%   6.16       0.71
``u_pool_scale``             clk         41.2%         0.2%          3.22       1.40
All memories                                                         43.97      12.43
===========================  ==========  ============  ============  =========  ========

Before is release 1.2 (run "release 1.2 power"), after is release 1.4 (run "release").

The plain-job column is release 1.6's RTL in the plain workload (``+test=plain_block``, a 14x14
block with 16, 64 and 16 channels in one strip, run as a plain job).
``make bypass-memory-busy`` builds the part's testbench in Verilator with a monitor bound to the
three macro models, and counts for every port the cycles in which its enable is 1 over the whole
run (13,966 cycles, reset and the testbench's closing cycles included).
On the SE workload the same count gives the Busy column's figures on all fourteen pins to the
tenth of a percent, so the two columns compare directly.
Over the window of ``FIGURE plain_block_cycles`` (13,601 cycles) the shares are up to 2.0 points
higher, because the ``JOB`` and ``LOAD`` packets, reset and closing cycles fall outside it.
In a plain job the two gate memories are never accessed, so their gates stay closed.
``u_pool_scale`` is read only by the records' reload (16 reads of words 176 to 191), after the
``LOAD`` that writes those words.

The SRAM part of this saving rests on the macros' typical-only views, which charge a deselected
edge as much as a read.
A compiled memory spends little on a deselected edge, so on silicon the saving would be smaller,
and the figure is an estimate.

Registers come second.
A bank is gated only where the report shows at least 0.3 mW to gain, and never under one of
release 1.2's gates, since there must never be two gates between the clock root and a sink.
That leaves one bank: the 672 flops of ``u_pool_gate.record_q`` (1.0 mW), which load only on a
reload or an output drain, in about 12% of the cycles.
Each slot of the output queue (0.18 mW) loads on every refill, and the reduced ring takes only
0.36 mW in all.

========================  ===========  ===========  ============
Group, TT, workload       Release 1.2  Release 1.4  Run
========================  ===========  ===========  ============
SRAM macros, views        43.97        12.43        release 1.2
                                                    power,
                                                    release
Added per macro, limits   21.80        21.80
Registers                 15.64        14.79
Clock buffers             6.89         6.43
Clock gates               0.01         0.07
Combinational logic       8.54         8.29
Spare cells               0.11         0.11
Total                     96.97        63.93
Leakage, in the total     1.38         1.38
========================  ===========  ===========  ============

The goal is 72 mW, and release 1.4 draws 63.9 mW, 34% below release 1.2.
The plan's 66.7 mW counted the memory gates alone; with them alone the part drew 65.3 mW
(first routes), and the records' gate took another 1.4 mW off registers and clock buffers.

Gates
~~~~~

Each SRAM wrapper has a clock gate on each clock pin, enabled by that port's enable (``ce_in``,
or ``ren_in`` and ``wen_in`` apart on a line buffer), with ``scan_en`` on its test enable, so
every gate is open in scan shift.
A gated macro holds its last word, while the model of an ungated one returns X after a cycle
without an access.
The wrapper therefore returns X in a cycle that follows no read of its port, so that the
testbench still sees a consumer that reads late.
Synthesis takes the X as a don't-care, so the netlist has the plain output.

In the clock tree each memory gate takes the place of the BUFx12 that drives the pin in release
1.2, on the same arm, resized from the RTL's ICGx1 to ICGx4 (``memory_gate_cell``).
It takes 52.7 ps at SS at the first clock tree, where the buffer took 35.0 ps on a single-port
memory and 45.6 ps on a line buffer, whose two pins it drove.
The records' gate sits on the trunk like release 1.2's own gates.

Its enable, ``record_load_q``, is a register that holds, a cycle ahead, exactly the records' load
terms, because the gate's clock pin is about 180 ps ahead of the flops'.
The enable is ``record_load_q || reset``, so the gate is open in reset, and an assertion in the
RTL holds that it is open in reset and in every cycle that loads the records.

==============================  ==========  ==========  ==========  ================
Enable setup at SS              Placement   Tree        Routed      Run
==============================  ==========  ==========  ==========  ================
Worst memory gate               +385.3 ps   +290.8 ps   +337.5 ps   first routes
(``u_weights_reduce``)
Records' gate                   +350.8 ps   +182.3 ps   +237.1 ps   first routes
Worst gate of release 1.2       +248.9 ps   +82.5 ps    +116.4 ps   first routes
(stream input slot)
==============================  ==========  ==========  ==========  ================

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The balancing pads every branch up to the latest, so the slower gate raised the tree.
Insertion on the sign-off's parasitics is 334.0, 254.5 and 208.0 ps at SS, TT and FF (release
1.2: 323.4, 245.9 and 201.3), with 3,467 clock pins behind no gate, 10,142 behind one and none
behind two, and the port registers within 8.9 ps of the mean (release run).
Setup at SS is +89.2 ps, hold +35.8 ps at SS and +14.4 ps at FF in both modes.

Scan enable in layout
~~~~~~~~~~~~~~~~~~~~~

The layout leaves ``scan_en`` free in ``func``, so that shift paths get hold repair.
That timed the scan enable's tree at the functional period, and the grade's tree took 1,043
SLVT cells.
For release 1.4 the layout times ``scan_en`` at the shift mode's budget instead (a maximum delay
of 7 ns from the port in the layout's branch of ``constraints/peipus_se_lp_func.sdc``), since it
only changes between shift and capture.
Sign-off never reads that branch, because ``func`` holds ``scan_en`` at 0 and ``scan_shift`` at 1.
The tree is 932 cells, all LVT (release 1.2: 1,202 with 47 SLVT), and SLVT is 0.9% of the
70,848 placed cells.

Static drop
~~~~~~~~~~~

With release 1.2's grid the drop is 1.09% (7.7 mV) on VDD, against 1.86% in release 1.2, since
the macros and registers draw less.
The 21.8 mW that the limits add for the macros stays in the figure.

Area recovery at 1.12 GHz (release 1.5)
---------------------------------------

Release 1.5 is release 1.4 laid out again in a die of at most 28,000 um2, 12.5% below release
1.2's 31,992 um2, still 1.28 to 1.32 times as tall as it is wide, for NPU cores that give the
engine less room.
Its sources are release 1.4's (the frozen RTL with the ``irq_on_done`` patch and
``lp/power/clock_gates.patch``), with no RTL change, and it reads release 1.4's constraints.
The part is its own build in ``build/peipus_se_compact`` (``flow/area_recovery.mk``), made by the
same stage scripts: ``make compact`` builds it, ``make compact-signoff`` signs it off with
``signoff/peipus_se_compact.toml`` and runs the own checks, and ``make compact-handoff`` collects
its hand-off set.
Its settings are in ``flow/area_recovery.tcl``.
Everything of release 1.4 stays but the outline and what follows from it: the die, the macro
map, the pin coordinates, the strap positions, the slice columns and the spare groups, so its
abstract defines a new site.

The figures below come from these runs.

====================  ==========================================================================
Run                   What it is
====================  ==========================================================================
crossing count        Run record "Release 1.5: nets across the line buffer column", on release
                      1.4's routed database
tries                 Run record "Release 1.5: macro map and global route tries"
release               Release record of release 1.5: ``make compact-signoff``, the hand-off and
                      its check, and the release run on a clean clone
====================  ==========================================================================

Outline
~~~~~~~

The core is counted on the placement grid, so that the die lands inside the goal rather than on
it: 2,627 sites of 0.054 um and 693 rows of 0.27 um make a 141.858 x 187.110 um core (26,543 um2),
and release 1.2's margin of 2.16 um on each side a die of 146.178 x 191.430 um.
That is 27,982.9 um2 and a ratio of 1.3096.
The height follows from the line buffer column. Line buffers 0 to 2 stack down from the top edge
on the macros' 2.16 um grid, and at 693 rows ``u_line_buffer_2`` ends at y 86.4, clear of the south
memories' top at 86.16, so its pin side never faces the back of ``u_weights_reduce``.

The synthesized cells and macros take 16,510.7 um2, 62.2% of the core at the start, which is the
part's own target (release 1.2 keeps 54%, since 54% would need a 30,559 um2 core).
Placement ends at 67.6% with taps, buffers and repair (``make compact-check-floorplan`` on the placed
database, whose DEF is the same in the release clone).

Macro map
~~~~~~~~~

==========================  ==================  ===========  ====================================
Macro                       Lower left (um)     Orientation  Neighbours
==========================  ==================  ===========  ====================================
``u_weights_expansion``     63.126, 103.680     R0           expansion array on its pin side
``u_weights_projection``    63.126, 2.160       R0           projection array on its pin side
``u_line_buffer_0``         79.846, 155.520     MY           abuts ``u_weights_expansion``
``u_line_buffer_1``         79.846, 120.960     MY           abuts ``u_weights_expansion``
``u_line_buffer_2``         79.846, 86.400      MY           above ``u_weights_reduce``
``u_weights_reduce``        79.846, 2.160       MY           abuts ``u_weights_projection``
``u_pool_scale``            103.626, 88.560     R0           15.42 um after the column
``u_line_buffer_3``         103.626, 131.760    R0           on ``u_pool_scale``
``u_weights_depthwise``     127.298, 103.680    R0           abuts the east core edge
``u_weights_gate_expand``   127.298, 2.160      R0           abuts the east core edge
==========================  ==================  ===========  ====================================

The depthwise region between the column (pin edge at x 88.206) and ``u_weights_depthwise`` is
39.09 um: 15 um of rows in front of the column, ``u_pool_scale`` (8.36 um) and 15 um in front of
it, plus the steps that put M5 tracks 18 nm inside the pins of ``u_pool_scale`` and of the line
buffers. The lane arrays take the rest, 60.97 um west of the weight memories, so the 16 slice
columns are 2.905 um wide (46.5 um of array, against 56 um in release 1.2), after the stream
logic's 13.4 um.
The south memories abut, so only 82.5 um2 of hard blockage is left, in seven thin strips between
macros or to the top edge (release 1.2: 1,396 um2), and the gate channel between the two gate
memories is 30.7 um wide.

Crossings and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact core closes the open rows under ``u_line_buffer_2``.
In release 1.4's routed database 743 nets cross the line buffer column, 28 of them through that
window (8 on M4, 20 on M6), and the rest on M6 over the macros, where a third of the tracks are
used (crossing count).
The map was tried at global route with a placement density target of 0.70 above the fill of
the open rows (minimum feasible 0.611):

====  ====================================  ===========================  ================
Try   Change                                Global route                 Detailed route
====  ====================================  ===========================  ================
1     plan's first cut                      1 track over on M6           not run
2     south memories abutted                no overflow                  1,171 violations
3     column on an M5 track                 no overflow                  0 violations
====  ====================================  ===========================  ================

The overflow of try 1 stood at the pin side of ``u_weights_expansion``, where depthwise logic that
found no room east of the column crossed the memory on M6. Abutting the south memories gave
1,311 um2 of blocked rows back to placement, and the depthwise array then fits east of the column.
Try 2's faults were all at the line buffers' pins, whose nearest M5 track ran 12 nm inside, and
the column moved one site east to put a track 18 nm inside (tries).

Slices
~~~~~~

The slice script derives the column width from the array (``slice_stream_width`` in the part's
settings). At placement, with ideal clocks, the accumulate paths spread 27.9 ps over the
expansion lanes and 40.6 ps over the projection lanes (release 1.4's placement, same estimate:
35.8 and 42.8 ps), and the ECO's lane floors bring the routed spread to 14.1 and 15.5 ps
(release; release 1.4: 17.4 and 19.4 ps).

Clock, timing and power
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` still enters on the south edge at x 45.324 under the projection array, and the trunk
and H-tree are built on the smaller core (centre at 73.1, 95.7 um).
The trunk is 6 um shorter, but it does not set the insertion, since the branch balancing pads
every branch to the latest branch without a pad. That target rose from 351.6 to 355.6 ps at
placement, and on the sign-off's parasitics the pins of ``u_weights_projection`` and ``u_weights_expansion`` come
last, 344.6 and 340.6 ps at SS.
Insertion is 344.6, 254.1 and 204.9 ps at SS, TT and FF (release 1.4: 334.0, 254.5, 208.0), with
5.4 ps left under the 350 ps cap at SS, and the port registers within 9.1 ps of the mean (release).

Setup at SS is +101.7 ps (release 1.4: +89.2), on a depthwise lane's accumulator; hold is +40.1 ps
at SS and +14.3 ps at FF in both modes (release).
Power is 63.7 mW at TT over the workload with 1.39 mW of leakage (release 1.4: 63.9 and 1.38):

===========================  ===========  ===========
Group, mW                    Release 1.4  Release 1.5
===========================  ===========  ===========
SRAM macros, views           12.43        12.34
Added per macro, limits      21.80        21.80
Registers                    14.79        14.83
Clock buffers                6.43         6.31
Clock gates                  0.07         0.07
Combinational logic          8.29         8.26
Spare cells                  0.11         0.10
Total                        63.93        63.72
===========================  ===========  ===========

The grid keeps release 1.4's pitches and widths, placed again on the new die. The static drop is
0.95% (6.7 mV) on VDD and 0.92% on VSS, at ``clock_east`` (release 1.4: 1.04% and 1.09%); the shorter straps
outweigh the higher power density.

Insertion delay of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 has 5.4 ps left under the 350 ps cap at SS. Its two latest pins are the clock pins of
``u_weights_projection`` and ``u_weights_expansion``, at 344.6 and 340.6 ps at SS, 253.7 and
254.1 ps at TT and 200.6 and 203.5 ps at FF (insertion check of the release).
To see what sets them, we read the release clone's databases again at SS with the open layout
tool, on copies: the clock tree DEF (``4_cts.def``) on the flow's placement parasitics, and the
routed DEF (14bd184e460849c3) on the build's ``6_final.spef``, which is the sign-off's SS
extraction with another date in its header.
An arrival here is the mean of early and late, as the insertion check takes it.
The load of an SRAM clock pin comes from the typical-only views, so the arrivals at the SRAM pins
are estimates.

Each memory gate stands at its SRAM clock pin and hangs on the H-tree arm of its half.
The branch balancing then pads every branch with BUFx2 cells in front of its head, until it ends
within about half a pad of the latest branch that has no pad.
In release 1.5 that branch is the south-east tap (690 registers), at 355.5 ps on placement
parasitics (the build log gives 355.6 ps, from a sample of its registers).
Every branch but the two east taps got pads, and the two late memory branches got the most:

========================  ===========  ===========  ===========  ===========
Stage at SS (ps)          Projection,  Projection,  Expansion,   Expansion,
                          placement    sign-off     placement    sign-off
========================  ===========  ===========  ===========  ===========
West arm output           124.2        117.8        124.2        117.8
Wire to the first pad     5.2          3.8          20.6         14.5
Pads (9 and 8 BUFx2)      171.3        168.0        158.1        153.9
Gate (ICGx4)              52.4         51.9         52.8         52.4
Gate to SRAM pin          2.6          3.1          2.1          2.0
SRAM clock pin            355.8        344.6        357.8        340.6
========================  ===========  ===========  ===========  ===========

Every branch arrives earlier on the sign-off's parasitics than on the placement estimate, but by
very different amounts (a register branch is given as the mean over its registers):

==================================  ======  ====  =========  ========  =====
Branch                              Driver  Pads  Placement  Sign-off  Drop
==================================  ======  ====  =========  ========  =====
South-east tap, the target          east    0     355.5      319.3     36.2
``u_weights_depthwise`` gate        east    5     357.1      316.0     41.1
``u_weights_reduce`` gate           east    7     363.4      334.8     28.6
Expansion lane gate                 centre  4     358.7      335.7     23.0
North-west tap                      west    2     352.5      327.8     24.7
``u_weights_expansion`` gate        west    8     357.8      340.6     17.2
``u_weights_projection`` gate       west    9     355.8      344.6     11.2
==================================  ======  ====  =========  ========  =====

The flow estimates every clock wire as M5 (``set_wire_rc -clock -layer M5`` in ``set_flow_rc``).
The router kept the trunk and the west arm on M5 (82.5 of 84.1 um and 52.5 of 75.8 um), but put
the net from the centre repeater to the arms and the east arm on M7 and M6 (97.6 of 104.5 um and
215.8 of 217.3 um), whose resistance per um is 0.65 and 0.61 times that of M5 in the platform's
wire settings.
So the east arm's output comes at 134.8 ps at sign-off against 155.7 ps at placement, while the
west arm's gains only 6.4 ps.
The target branch hangs on the east arm and is mostly wire and tree, so it lands 36 ps under its
estimate.
The two late branches hang on the west arm and are mostly cells (220 and 206 ps of pads and gate
at SS), which the estimate gets nearly right.
The projection branch was balanced to 355.8 ps, 5.8 ps above the cap, and lands 11.2 ps lower,
which is where the 5.4 ps margin comes from.
Across the 29 branches the drop runs from 11.2 to 46.1 ps, so the margin rests on the branch
with the smallest one.

A larger gate or other pin positions should gain nothing in a rebuild, because the pads take up
any change in a padded branch.
Along the tree, counted cell to cell through the centre repeater and the west arm, the projection
pin is 135.7 um from the root and the expansion pin 216.5 um, so the projection branch is last
because its wire is short.
Swapped in place on the routed database with the routes as they are, ICGx5 takes 48.3 ps,
ICGx6p67DC 36.1 ps and ICGx8DC 33.6 ps against the 51.9 ps of ICGx4, and the projection pin
comes at 341.0, 336.9 and 334.4 ps (the DC cells' larger clock input slows the last pad by 8 ps).
As a fix on release 1.5's database that gains at most 7.2 ps, since the next pin, a result
register of ``u_expansion_array`` lane 9, comes at 337.4 ps.

Two changes act on the target itself:

* Clock wires estimated as M7. The placement arrivals of all 29 branches then lie within -6.4
  and +4.1 ps of the sign-off's, against -46.1 to -11.2 ps with M5, and the south-east tap, still
  the target, comes at 324.0 ps. Routing the trunk and the west arm on M7 too would keep the
  estimate true there and take a few ps off every branch (the centre repeater's input is
  estimated at 41.7 ps on M7, against 44.3 ps at sign-off on M5).
* Memory gates on buffers of their own. Two BUFx16f beside the arms, driven by the centre
  repeater, take the fourteen memory branches, so that each arm drives only its two taps. The
  east arm carries 14 loads and 43.4 fF today. On placement parasitics the south-east tap then
  comes at 337.9 ps with M5 wires and 307.6 ps with M7.

We estimated the outcome by giving every branch the pad count that the flow's rule would give it
at the new target, and adding to each branch the difference between estimate and sign-off that it
showed in release 1.5. On the tree as built, this count gives back every pad count but the
north-east tap's, which has none where the count gives it one, and the 344.6 ps of the release.

===========================================  ==========  ============  =====
Rebuild, ps at SS                            Target      Latest pin    Gain
===========================================  ==========  ============  =====
As built, clock wires estimated as M5        355.6       344.6
Memory gates on buffers of their own         337.9       333.0         11.6
Clock wires estimated as M7                  324.0       333.0         11.6
Both                                         307.6       324.1         20.5
===========================================  ==========  ============  =====

Either change alone leaves about 17 ps under the cap, and both together about 26 ps, with the
registers behind the column delay gate latest.
These gains are estimates. A rebuild routes the tree again and builds new trees below the taps,
so the drops will move, TT and FF were not estimated, and hold at the memory pins was not looked
at. Both changes belong in the clock tree script and the settings, where only this part may turn
them on, because releases 1.2 to 1.4 must keep their routed DEFs. They need a new layout of the
part with a new routed DEF.

Spare cells
~~~~~~~~~~~

The spare script keeps release 1.2's mix, its four groups for each of the four units and its 5 x 5
grid over the core. That gives 666 cells in 37 groups (0.94% of the placed cells, release 1.2: 702
in 39), 1.39 groups per 1,000 um2 of core against 1.31. Three grid cells are mostly macro in the
smaller core and get no group. Per unit, the density counted over each unit's placed region moves
with the placement (sequencer 3.98 against 5.36 in release 1.4, stream input 8.42 against 5.34,
pooling and gate 1.46 against 2.27, stream output 10.52 against 10.29), so it is not held equal unit
by unit.

Plain blocks as a functional ECO (release 1.6)
----------------------------------------------

Release 1.6 lets a job be a plain block, one pass of expansion, depthwise and projection with
every scale at 256, so that the NPU can run the inverted-residual blocks without
squeeze-excitation here too. A ``JOB`` with ``gate_bypass`` (descriptor bit 71) at 1 takes strips
with the pass bit at 1 only, and the projection operand is then exactly the depthwise output,
since (d x 256 + 128) >> 8 = d. With the bit at 0 every job runs as in release 1.5, cycle for
cycle at the ports.
The change is ``eco/gate_bypass.patch`` on release 1.5's sources, with its model, case
generator and testbench changes as patches beside it. Its layout is release 1.5's routed
database with the change made by a functional ECO, so release 1.5's closure, site and abstract
carry over: ``make bypass`` builds it in ``build/peipus_se_bypass``, ``make bypass-signoff``
signs it off with ``signoff/peipus_se_bypass.toml`` and runs the own checks and the mutants of
the change, and ``make bypass-handoff`` collects its hand-off set.

====================  ==========================================================================
Run                   What it is
====================  ==========================================================================
RTL                   Run record "Release 1.6: RTL of plain blocks"
first ECO run         Run record "Release 1.6: the functional ECO on release 1.5's routed block"
release               Release record of release 1.6: ``make bypass-signoff``, the hand-off and
                      its check, and the release run on a clean clone
====================  ==========================================================================

Cycles of a plain block
~~~~~~~~~~~~~~~~~~~~~~~

A plain job runs pass 2 alone, with no gate between the passes, so the plain workload (14x14,
16 input, 64 expanded and 16 output channels, one strip) takes one pass of the workload's
budget (section Throughput):

==========================================================  ==============
Part                                                        Cycles
==========================================================  ==============
196 pixels x 64                                             12,544
Tail after the last input, 15 pixel slots x 64              960
Pipeline fill and status beat                               about 100
Total                                                       about 13,600
==========================================================  ==============

The records' reload (16 words of ``u_pool_scale``) runs while the first strip fills the line
buffers, so it adds no stall. The plain workload measures 13,601 cycles (``FIGURE
plain_block_cycles``, same window as ``block_cycles``) against the goal of 14,000 at 16 lanes,
and the SE workload still 26,421 (release).

Changed nets
~~~~~~~~~~~~

The change touches ``stream_in`` (the new register ``gate_bypass``, the ``cr`` check and the
expected pass), the sequencer's reload request and ``pool_gate`` (the scale reads and the
scale). The sequencer's issue decision gets no term, because ``merge_point`` and the gate hold
already need a pass-1 strip, which a plain job never runs. In the routed block the change is
nine nets, found by comparing release 1.5's routed DEF with the synthesis of the patched RTL
(``scripts/eco_patch.py``, first ECO run):

============  =================================  ===============================================
Net           Feeds                              Change
============  =================================  ===============================================
``_046602_``  ``u_stream_in`` job start, errors  ``cr`` check off in a plain job
``_047490_``  ``u_stream_in.pass_q``             Expected pass starts at 1
``_047240_``  ``u_pool_gate.gate_state_q``       Reload request without ``gate_done``
``_047501_``  ``u_pool_gate.gate_full_q``        Reload request without ``gate_done``
``_041360_``  ``pool_address``, ``pool_enable``  Scale reads off
``_043720_``  ``scaled_q``                       Scale field select held off
``_043722_``  ``scaled_q``                       Scale field select held off
``_043725_``  ``scaled_q``                       Scale field select held off
``_043825_``  ``scaled_q``                       Scale bit 8 forced low while the register is 1
============  =================================  ===============================================

The new cells are the gates between the new register and these nets, not their cones, and the
gates that the change leaves without a load are swept:

=====================================  ==========  ========
Figure                                 Value       Run
=====================================  ==========  ========
Cells added by the change              56          release
Cells added by the repair round        4           release
Cells swept                            23          release
Cells resized in place                 9           release
Cells moved                            0           release
Nets routed again                      183         release
=====================================  ==========  ========

The new register is a scan flop (``SDFHx1``) on ``clknet_leaf_25_clock_north_west_clk``, the
nearest of the 248 leaf nets with no clock gate on the path from ``core_clk``, because the gates
near the descriptor logic never open while a ``JOB`` descriptor comes in. It joins scan chain 2
in front of its nearest stitched flop, so the chains hold 13,516 flops and chain 2 gets one more
inversion from there on, which the chain table records. The spare cells stay free.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

At the first timing of the routed change the forced-scale path, from ``gate_bypass`` through
the forced bit into ``u_pool_gate.scaled_q[15]``, had -72.0 ps at SS, and the new register's
``D`` -7.9 ps of hold (first ECO run). The register stands in ``stream_in`` and drives
``pool_gate`` across the core through x1 gates. The stage's repair round, with sizes that keep
their footprint and hold padding only at the ends that miss, took them to +29.3 ps and +14.4 ps
on the layout's timer with 9 sizes and 4 buffers. The flow's own repair stage would have padded
1,496 more ends that already met hold.

On the sign-off's parasitics (release) the forced-scale path is still the worst setup path of
the block, +37.4 ps at SS into ``u_pool_gate.scaled_q[14]`` against the aim of +15 ps. Release
1.5's worst path, inside a depthwise lane (+101.7 ps), is unchanged. Setup is +217.6 ps at TT and
+277.5 ps at FF, and hold is +37.3 ps at SS and +14.1 ps at FF in both modes (release 1.5: +40.1
and +14.3 ps).

The tree is release 1.5's with one sink more. Insertion is 344.7, 254.1 and 205.0 ps at SS, TT
and FF (release 1.5: 344.6, 254.1 and 204.9), no sink has two gates in front of it, and the new
register has none (``make bypass-check-insertion`` with the change record). The port registers,
the new one among them, lie within 9.3, 5.4 and 5.7 ps of the mean arrival (sign-off ``clocks``).
SLVT is 1.1% of 70,916 cells, with the clock tree (1,034 cells) and the scan-enable tree (947)
all LVT, and the lane spread 14.2 ps in the expansion array and 15.5 ps in the projection array.

Power at TT over the SE workload is 63.73 mW (release), as release 1.5's within 0.01 mW:

===========================  ===========  ===========
Group, mW                    Release 1.5  Release 1.6
===========================  ===========  ===========
SRAM macros, views           12.34        12.34
Added per macro, limits      21.80        21.80
Registers                    14.83        14.83
Clock buffers                6.31         6.31
Clock gates                  0.07         0.07
Combinational logic          8.26         8.27
Spare cells                  0.10         0.10
Total                        63.72        63.73
===========================  ===========  ===========

The sign-off's power check reads the activity of the workload run only, so the plain
workload's power was not computed. Its memory ports are busy as the SE workload's pass 2, with
the gate memories idle (section Where the power goes). The static drop is 0.95% (6.66 mV) on VDD
and 0.92% on VSS at ``clock_east``, as release 1.5's.

Insertion delay analysis for a rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO keeps release 1.5's tree, so its insertion and its 5.4 ps of margin carry over, with
the new register on an existing leaf. What sets the latest gated branch, and what a rebuild of
the part would change to gain at least 15 ps, is in section Insertion delay of the compact part.
Release 1.6 makes no tree change, and the item stays open.

Clocking
--------

The block has one clock, ``core_clk``.
Its pin is on the south edge under the projection array.
A BUFx24 at the pin drives a trunk north to the middle band, at the default width with
double spacing on M5, M6 and M7, where a second BUFx24 repeats it and drives an H-tree
centred on the core at (76, 99).
Release 1.0 drew the trunk 0.16 um wide on M6 and M7.
The kit's extraction rules hold one width for each layer, and the sign-off's extraction
reads every wire at that width, so it timed the wide trunk at 4.3 kohm where the drawn
width gives about 1.9 kohm, and the clock arrived 21 to 27 ps later there than in the
flow.
At the default width the drawn trunk, the flow and the sign-off read the same resistance.
Its two arms drive four quadrant taps, and the tree builder makes the register trees
below the taps and below the clock gates, which hang on the trunk at their arrays' edges.
Each SRAM clock pin has its own BUFx12 on its half's arm, balanced like a register branch,
so there is no separate macro tree and the memories see the same arrival as the registers
that talk to them.
Early branches get BUFx2 delay cells until they are within about 23 ps of the latest
branch that needs none.

The RTL has ten clock gates.
Each is a ``clock_gate`` wrapper whose instance ``u_cell`` is the kit cell
ICGx1_ASAP7_75t_L, and ``scan_en`` drives every SE pin, so all gates are open during scan
shift.

==========================================  ==================================================
Gate                                        Registers behind it
==========================================  ==================================================
``u_expansion_array/u_lane_gate``           Expansion lanes
``u_depthwise_array/u_lane_gate``           Depthwise lanes
``u_projection_array/u_lane_gate``          Projection lanes and the operand replay line
``u_line_buffer/u_column_gate``             Column delay rings
``u_line_buffer/u_fresh_gate``              Fresh group register
``u_pool_gate/u_partial_gate``              Pooling partial ring
``u_stream_in/slot[0..3].u_slot_gate``      The four pixel beat registers, one gate each
==========================================  ==================================================

The enables are decoded from registers, except at the pixel beat gates.
Their enables take ``s_axis_tvalid``, so that input port reaches the enable pins of four
clock gates.

The specification caps insertion delay at 350 ps to every flop and SRAM clock pin, at
every corner.
The plan gives 120 ps to the trunk, 50 ps to the gates and 100 ps to the leaves at SS,
270 ps in all.
On the sign-off's parasitics the routed tree of release 1.1 reaches its latest pin at 323.4
ps at SS, 245.9 ps at TT and 201.3 ps at FF, which leaves 26.6 ps at SS (record of release
1.1 in the table of runs).
The figures at the SRAM clock pins rest on the macros' typical-only models and are
estimates.

Port delays count from the mean clock arrival at our registers, because the neighbours'
clocks are matched to ours (that is the reason for the cap).
The insertion delay then cancels out of the port budgets, but the registers on port
paths must sit within 30 ps of the mean arrival.

Hold margin
~~~~~~~~~~~

In flat timing at the NPU top, with the block's parasitics read per instance, hold inside
an ASAP7 block reads 4 to 6 ps worse than in the block alone.
We therefore keep at least 8 ps of hold slack at SS and FF, in both modes, inside the block
and at every port, in the sign-off's own timing.
The ECO stage repairs hold to 12 ps, which leaves 4 ps for the nets that it routes again,
whose parasitics are estimates until the final extraction.

The ECO times the routed block on the same parasitics as the sign-off.
``flow/extract.tcl`` runs OpenRCX with the kit's rules and via resistances on a database
read from the stage's DEF, which gives the sign-off's SPEF exactly.
Release 1.0 repaired on the layout tool's own extraction, which reads about 9% more wire
capacitance and read the wide trunk at its drawn width.
Timed on the release-1.0 layout, that extraction gave hold at +27.8 ps at SS and +12.6 ps at
FF, where the sign-off's SPEF gave +15.3 ps and +2.4 ps with the same timer, so the
repair stopped about 10 ps short.
The port budgets also take their reference register from the clock arrivals at the moment
the constraints are read, so the ECO reads the routed parasitics first.

The SRAMs have a typical view only, for their check values as for their delays.
We derate their setup and hold requirements by 10% at every corner, as their delays are
derated by 10%, because nothing tells us how the requirements move at SS and FF.
That raises the write-data hold requirement of each memory from 50 to 55 ps.

Reset
-----

``core_rst_n`` is synchronous and active low.
It is registered once at the top into two parallel flops.
``reset`` drives the logic through a buffered tree, timed like any other path at
893 ps.
``port_reset`` only gates the two handshake outputs, so that their paths stay off the
reset tree.

===================  ======================================================
Port                 Logic
===================  ======================================================
``s_axis_tready``    ``ready_q`` of ``stream_in`` and not ``port_reset``
``m_axis_tvalid``    ``head_valid_q`` of ``stream_out`` and not ``port_reset``
===================  ======================================================

Control registers (state machines, counters, valid bits, the output queue, status,
``done`` and ``irq``) have a reset.
Datapath registers whose contents are qualified by a reset valid bit need none, which
keeps the tree smaller.

One edge of ``reset`` clears all control state, so the minimum of four cycles in the
Peipus-SE interface, section Reset, is met with margin.
``s_axis_tready`` first rises in the cycle after the reset ends.
The write enables of every memory come from reset registers, so no memory is written
while the block is in reset, and memory contents survive.

Scan
----

Scan is full, using the kit's SDFH scan flops, in eight chains of about 1,700 flops.
The flops are swapped after the floorplan, and the chains are stitched by location after
the first global placement, so each chain covers one region of the core.
``scan_in`` and ``scan_out`` are declared in the RTL and placed on the south edge, and
``scan_out`` is tied to 0 until the chains are stitched.
``scan_en`` drives the scan enable of the flops and the SE pin of the clock gates through a
buffer tree, and is held at 0 in mode ``func``.
Shift runs at 100 MHz in mode ``scan_shift``.
The SRAMs are not in the chains.

Power
-----

The standard cells take VDD and VSS from rails on M1 and M2.
Straps on M5 and M6 cross the core and the macros, whose supply pins on M4 are reached
from M5.
Straps on M7 join M6 to M8, and straps on M8 and M9 are the block's supply pins.
M7 carries signals between its straps.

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
Scale path              At most 8 cycles from the scale SRAM address    Scale-latency check script on the
                        to the projection operand                       workload run, and an assertion in the
                                                                        RTL in every testbench run
Slice placement         Every scripted register inside its slice        Slice check script after routing
Lane balance            Accumulate-path worst setup slack within 25 ps  Slice check script after routing
                        across the lanes of each array
Throughput              Workload within 27,000 cycles at 16 lanes       Sign-off goal
                                                                        ``block_cycles_at_16_lanes``, from the
                                                                        workload run
Plain block             Plain workload within 14,000 cycles at 16       Sign-off goal
                        lanes (release 1.6)                             ``plain_block_cycles_at_16_lanes``,
                                                                        from the plain workload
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

The RTL was frozen at commit 83e3fc4.
From there on, a change to it needs a reason from a report, a review or a failing test.
The frozen synthesis has 51,971 cells, and at 54% starting utilization it gives a core of
153.0 x 199.0 um inside a die of 157.4 x 203.3 um (31,992 um2, inside the outline goal of
32,000 um2).
The RTL has changed since only for the sequencer mends of commits b389c28 and a7c023a: the
run start that loads the flags of rows 0 and 1, the nine-beat output queue and the header that
waits behind an aborted job's queued status beat.
In the same outline the mended synthesis starts at 55.4%, which is listed open.
The testbench passes all twelve runs, with 98.6% of lines and 98.4% of branches covered,
and the mutant check catches 26 of 30 mutants over all modules and 18 of 20 in control
logic.
The six survivors change no output and are listed in the testbench documentation.
The workload takes 26,421 cycles (``FIGURE block_cycles``) against the target of 27,000.
Release 1.0 is commit afabb24: built from a clean clone, it gives SIGNOFF PASS, every own
check of the project passes, and it passes the release run.
Release 1.1 is commit 768e2ac, built and judged the same way: SIGNOFF PASS with 29 checks,
every own check and read-back passing, and the release run passing with all 14 faults
caught (record of release 1.1).
On it the lane slack spread is 21.4 ps in the expansion array and 12.7 ps in the
projection array, against 25 ps, hold is +31.1 ps at SS and +13.2 ps at FF, and setup at
SS is +50.3 ps.
The Liberty views miss the aim of 3 ps against the block's own port slacks at 2 to 6 of
564 ports per view (Peipus-SE integration notes, section Views).
The table of runs has the details.
