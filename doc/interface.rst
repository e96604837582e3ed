Peipus-SE interface
===================

Peipus-SE (``peipus_se``) is driven by one 128-bit AXI4-Stream input that carries
typed packets, and it answers on one 128-bit AXI4-Stream output.
This page gives everything that can be seen at the ports, down to the bit, so that
a testbench or a host driver can be written from it alone.
Bit numbers count from 0 at the least significant bit of ``tdata``.
All fields are unsigned unless marked signed.

Ports
-----

=================  ====  =====  ============================================================
Port               Dir   Bits   Function
=================  ====  =====  ============================================================
``core_clk``       in    1      The only clock, 893 ps in mode ``func``, 10 ns in ``scan_shift``
``core_rst_n``     in    1      Synchronous reset, active low
``s_axis_tdata``   in    128    Input beat
``s_axis_tvalid``  in    1      Input beat valid
``s_axis_tlast``   in    1      Last beat of an input packet
``s_axis_tready``  out   1      Input beat accepted at the rising edge where it is high with tvalid
``m_axis_tdata``   out   128    Output beat
``m_axis_tvalid``  out   1      Output beat valid
``m_axis_tlast``   out   1      Last beat of an output packet
``m_axis_tready``  in    1      The host takes the output beat
``done``           out   1      One-cycle pulse when the status beat of a job is accepted
``irq``            out   1      Set with ``done`` when the job had an error or asked for it, cleared by ``irq_clear``
``irq_clear``      in    1      Clears ``irq``; a set in the same cycle wins
``scan_en``        in    1      Scan shift enable, 0 in mode ``func``
``scan_in``        in    8      Scan chain inputs
``scan_out``       out   8      Scan chain outputs, 0 in the RTL, driven by the chains after stitching
=================  ====  =====  ============================================================

Both streams follow AXI4-Stream: a beat moves at a rising edge of ``core_clk``
where ``tvalid`` and ``tready`` are both high.
Once ``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata`` and ``m_axis_tlast``
stay stable until the beat is taken.
``s_axis_tready`` may fall and rise in any cycle, and the host may leave gaps.
``tkeep``, ``tstrb``, ``tid`` and ``tuser`` are not used.

All port outputs come straight from registers, except ``s_axis_tready`` and
``m_axis_tvalid``, which are gated with the internal reset register as described below.

Input packets
-------------

Every packet starts with a header beat.
Its low bits are common to all types.

=========  ========  ===========================================================
Bits       Field     Meaning
=========  ========  ===========================================================
3:0        type      1 ``JOB``, 2 ``LOAD``, 3 ``STRIP``; any other value is a bad type
63:32      length    Number of beats that follow the header in this packet
=========  ========  ===========================================================

Header bits outside ``type``, ``length`` and the fields of the packet's type are ignored.

The packet ends on the beat with ``s_axis_tlast`` high.
The block counts the beats after the header against ``length``.
A packet whose ``tlast`` comes before ``length`` beats is short, and one whose
beat number ``length`` (counting the header as beat 0) lacks ``tlast`` is long.
The beats of a long packet after beat ``length`` are discarded up to and including
the one with ``tlast``.

JOB
~~~

A ``JOB`` has ``length`` = 1: the header and one descriptor beat.

=========  ====================  ===============================================
Bits       Field                 Range
=========  ====================  ===============================================
5:0        ``cin``               Input channels, 1 to 32
15:8       ``cexp``              Expanded channels, 1 to 128
21:16      ``cout``              Output channels, 1 to 32
29:24      ``cr``                Reduced channels of the gate, 1 to 32
47:32      ``height``            Map height in rows, 1 to 65535
55:48      ``strips``            Column strips per pass, 1 to 255
64         ``relu_expansion``    ReLU after the expansion requantizer
65         ``relu_depthwise``    ReLU after the depthwise requantizer
66         ``irq_on_done``       Set ``irq`` at the end of the job, from release 1.2
71         ``gate_bypass``       Plain block without squeeze-excitation, from release 1.6
76:72      ``pool_shift``        Shift S of the pooled-sum mean
95:80      ``pool_multiplier``   Multiplier M of the pooled-sum mean
=========  ====================  ===============================================

All other descriptor bits are ignored.
Before release 1.6 bit 71 is ignored too, and the driver writes it as 0.
A field outside its range, or a ``length`` other than 1, is a bad job.
In a plain job (``gate_bypass`` = 1) ``cr``, ``pool_shift`` and ``pool_multiplier`` are
ignored, so ``cr`` is not checked and ``cr`` = 0 does not make a bad job.
The ``JOB`` starts a new job: every earlier job state is dropped, and pooled sums start
from zero.
Memory contents are kept.

LOAD
~~~~

A ``LOAD`` writes ``length`` words into one memory, from a start address upwards.
Each beat after the header carries one word.

=========  ===============  =========================================================
Bits       Field            Meaning
=========  ===============  =========================================================
11:8       ``memory``       Memory number, from the table below
23:16      ``address``      First word address
=========  ===============  =========================================================

======  =========================  ==========  ===============================================
Number  Memory                     Word bits   Word taken from the beat
======  =========================  ==========  ===============================================
0       ``u_weights_expansion``    128         bits 127:0
1       ``u_weights_depthwise``    128         bits 127:0
2       ``u_weights_projection``   128         bits 127:0
3       ``u_weights_reduce``       128         bits 127:0
4       ``u_weights_gate_expand``  128         bits 127:0
5       ``u_pool_scale``           32          bits 31:0
======  =========================  ==========  ===============================================

A memory number above 5, a ``length`` of 0, or ``address`` + ``length`` above 256 is a bad
load, and the packet writes nothing.
The line buffers cannot be loaded.

STRIP
~~~~~

A ``STRIP`` carries one column strip of the input map for one pass.

=========  ===========  =============================================================
Bits       Field        Meaning
=========  ===========  =============================================================
8          ``pass``     0 for pass 1, 1 for pass 2
23:16      ``index``    Strip number within the pass, from 0
28:24      ``width``    Strip width ``Ws`` in pixels, 1 to 16, halo columns included
=========  ===========  =============================================================

Strip 0 has the left edge of the map, and strip ``strips`` - 1 the right edge.
A strip that has no map edge on a side carries one halo column on that side, which
produces no output and adds nothing to the pooled sums.
A strip therefore produces outputs for ``Ws`` - 2 columns (two halos), ``Ws`` - 1 (one
edge) or ``Ws`` (a single strip with both edges), and must produce at least one:
a width that gives none is a bad strip.

After the header come ``height`` x ``Ws`` pixels in raster order (row 0 first, left to
right within a row), each of ceil(``cin``/16) beats.
Beat ``b`` of a pixel holds input channel 16b + j in byte j (bits 8j+7:8j), as a signed
INT8.
Bytes of channels at or above ``cin`` are ignored.
``length`` must equal ``height`` x ``Ws`` x ceil(``cin``/16), or the strip is bad.

Adjacent strips overlap by two columns.
For a 20-column map and 16-column strips, strip 0 carries columns 0 to 15 and gives
outputs 0 to 14, and strip 1 carries columns 14 to 19 and gives outputs 15 to 19.

Packet order
~~~~~~~~~~~~

A job is one ``JOB``, any number of ``LOAD`` packets, then the pass-1 strips
0 to ``strips`` - 1, then the pass-2 strips 0 to ``strips`` - 1.
``LOAD`` packets may come anywhere after the ``JOB``, also between strips.
The host normally sends pass 2 right after pass 1 and does not wait for anything.

=============================================  ================================================
Packet, in this state                          Outcome
=============================================  ================================================
``JOB`` with no job running                    Starts the job
``JOB`` while the running job still expects    Order error: the running job is aborted, and
strips                                         the new ``JOB`` then starts the next job
``JOB`` after the running job's last strip     Held (``s_axis_tready`` low) until the running
was received                                   job's status beat has been accepted, then starts
                                               the next job
Any header but ``JOB`` with no job running     Discarded without a status beat
``STRIP`` other than the one expected          Order error
``STRIP`` with pass bit 1 in a plain job       Expected, if its ``index`` is the next one
``STRIP`` with pass bit 0 in a plain job       Order error, whatever its ``index``
``LOAD`` between strips of a plain job         Held until the datapath is idle, then written
                                               as between the strips of an SE job
``JOB`` while a plain job still expects        Order error: the plain job is aborted, and the
strips                                         new ``JOB`` is held until its status beat has
                                               been accepted, then starts the next job
Any header after the running job's last        Held (``s_axis_tready`` low) until the running
strip was received                             job's status beat has been accepted, then
                                               treated as with no job running
Any header but ``JOB`` after an abort          Discarded. It is taken once the failing packet
                                               has ended (a short ``STRIP`` once its missing
                                               pixels have been filled with zeros), at once
                                               while the aborted job's status beat is not yet
                                               queued, and from the time that beat is queued
                                               only after it has been accepted
Any other type while a job runs                Bad type error
=============================================  ================================================

A ``LOAD`` header is accepted only when the datapath is idle: every pixel accepted
before it has been computed completely and the gate is not running.
Until then ``s_axis_tready`` stays low with the header waiting.
The gate starts as soon as the last pass-1 strip is finished and counts as running
from then on, so a ``LOAD`` sent between pass 1 and pass 2 is written after the gate.
A ``LOAD`` between strips therefore never changes what an earlier pixel or gate
computes, and always changes what a later one computes.
Words 0 to 175 of ``u_pool_scale`` belong to the engine: a ``LOAD`` that covers them is
accepted, but its writes to those words are dropped.
The order of memory reads and ``LOAD`` writes needs no further rule.

Plain jobs
~~~~~~~~~~

A job whose descriptor has ``gate_bypass`` at 1 is a plain block: one pass of expansion,
depthwise and projection, with every scale at 256.
Its packets are one ``JOB``, any number of ``LOAD`` packets, then strips 0 to ``strips`` - 1,
each with the pass bit at 1.
Each strip runs as a pass-2 strip of an SE job does: it gives its output packet and ends
with its row of internal pixels and one more, and the one-strip merge of pass 1 into pass 2
never applies.
The status beat, ``done`` and ``irq`` come as for any job, and errors, aborts and held
headers follow the table above.

A plain job never starts the gate, so it reads and writes fewer memory words than an SE job.

====================================  =========================================  ==========================================
Memory words                          SE job                                     Plain job
====================================  =========================================  ==========================================
``u_pool_scale`` 0 to 127 (sums)      Written in pass 1, read by the gate        Not accessed
``u_pool_scale`` 128 to 175 (scales)  Written by the gate, read in pass 2        Not accessed
``u_pool_scale`` 176 to 207 (Rproj)   Read after the gate, and again at the      Read when a strip starts without them:
                                      first output pixel after any ``LOAD``      the job's first strip and the first strip
                                                                                 after any ``LOAD``
``u_pool_scale`` 208 to 239 (Rred)    Read by the gate                           Not accessed
``u_weights_depthwise`` 120 to 143    Read by the gate                           Not accessed
``u_weights_reduce``                  Read by the gate                           Not accessed
``u_weights_gate_expand``             Read by the gate                           Not accessed
====================================  =========================================  ==========================================

The Rproj reads take about 20 cycles (about 36 with ``cout`` above 16) and end before the
strip's first output pixel is started, so they add no stall.
A ``LOAD`` of words 176 to 207 between two strips of a plain job therefore changes the
outputs of the next strip and of every later one.

Every ``JOB`` starts afresh, so jobs of either kind may follow each other in any order.

=============================================  ================================================
Sequence                                       Outcome
=============================================  ================================================
Plain job after an SE job, without a reset     Runs as with no job before it: none of the SE
                                               job's scales is used, and the Rproj records are
                                               read again at its first strip
SE job after a plain job, without a reset      Runs as with no job before it: pooled sums start
                                               from zero and the gate runs as usual
Plain job whose ``JOB`` header is accepted     Runs as any plain job. The reset sets
in the first cycle after a reset               ``gate_bypass`` to 0, and the descriptor sets it
Reset during a plain job                       As during any job
Plain job aborted in mid-strip, then an SE     The strip is completed with zero pixels and its
job                                            output packet closes with its full count; the
                                               status beat carries the error. The SE job's
                                               ``JOB`` is held until that beat is accepted and
                                               then runs as with no job before it
=============================================  ================================================

Errors and the status beat
--------------------------

Packets act as they arrive, so an error cannot undo what a packet has already done.
Any error aborts the job.
A short ``STRIP`` is completed with zero pixels, so that an output packet that has
already started still closes with its full count and ``tlast``. Strips not yet started
produce no output packet.
Once the job is aborted, every input packet is discarded up to the next ``JOB`` header,
the status beat is sent, ``done`` pulses and ``irq`` is set.

The status beat is a packet of one beat, sent after the last output packet of the job
(after the packet of its last strip, or at an abort, after any open packet is closed).

=========  ====================================================================
Bits       Field
=========  ====================================================================
0          short packet
1          long packet (extra beats were discarded)
2          bad type
3          bad load
4          bad job
5          bad strip (width or length)
6          order error
7          any error (OR of bits 0 to 6)
127:120    tag, 8'h5E
=========  ====================================================================

All other bits are 0.
A packet can set more than one flag: a ``STRIP`` out of order whose width or length is wrong
at its own index also sets bit 5.
A packet that is bad at its header or descriptor is discarded through its ``tlast``, and it
sets neither the short nor the long flag.
A job without an error has a status beat of 8'h5E in bits 127:120 and zeros elsewhere.
``done`` is high for the one cycle after the edge that takes the status beat.
``irq`` is set at that same edge if bit 7 is set or the job's ``irq_on_done`` is 1, and
stays set until ``irq_clear`` is high at an edge while no new set comes.
Before release 1.2 ``irq`` was set only by bit 7, and with ``irq_on_done`` at 0 the block
behaves as release 1.1 did.

The job's ``irq_on_done`` is the descriptor bit of the last ``JOB`` packet accepted before
that status beat is taken.
Three properties of the input side make one register enough:

- The next ``JOB`` header, an order-error ``JOB`` included, is held with ``s_axis_tready``
  low until the running job's status beat has been taken, and its descriptor beat comes at
  least five edges after that, so the running job's bit is still in place when its status
  beat is taken.
- Every aborted job has bit 7 set, so its ``irq`` does not depend on the bit.
- After a reset no status beat without an error can be taken before a descriptor has been
  accepted, because a job with no error needs its ``JOB`` packet and every strip.


Output packets
--------------

Every pass-2 strip, and every strip of a plain job, gives one output packet, whose beats
are the strip's output pixels in raster order (row 0 first, left to right over the output
columns).
Each output pixel has ceil(``cout``/16) beats, and beat ``k`` holds output channel 16k + j
in byte j as a signed INT8.
Bytes of channels at or above ``cout`` are 0.
``m_axis_tlast`` marks the strip's last beat.
Pass 1 produces no output.

Arithmetic
----------

Requantization of an accumulator ``acc`` (signed 32 bits) with a record (M, S) is

    ``q = (acc * M + R) >>> S``,  with ``R`` = 2^(S-1) for S > 0 and 0 for S = 0,

computed without overflow (48-bit product), where ``>>>`` is an arithmetic shift, so that
halves round up.
``sat8(q)`` clamps ``q`` to -128..127.
A record is 21 bits: M in bits 15:0 (unsigned) and S in bits 20:16.

For a job with channel counts ``cin``, ``cexp``, ``cr`` and ``cout``:

============================  ======================================================================================
Step                          Result
============================  ======================================================================================
Expansion                     ``x[e] = sat8(requant(sum_c We[e][c] * in[c], Rexp[e]))``, then ReLU if ``relu_expansion``
Depthwise                     ``d[e] = sat8(requant(sum_t Wd[e][t] * x[e] at tap t, Rdw[e]))``, then ReLU if ``relu_depthwise``
Pooled sum                    ``P[e]`` = sum of ``d[e]`` over every output pixel of pass 1, 32 bits, wrapping
Mean                          ``m[e] = sat8(requant(P[e], pool_multiplier, pool_shift))``
Gate reduce                   ``r[h] = max(0, sat8(requant(sum_e W1[h][e] * m[e], Rred[h])))``
Gate expand                   ``g[e] = clamp(requant(sum_h W2[e][h] * r[h], Rge[e]), -128, 128)``
Scale                         ``s[e] = g[e] + 128``, 0 to 256 (unsigned Q1.8)
Projection operand            ``p[e] = sat8((d[e] * s[e] + 128) >>> 8)``, with ``d`` from pass 2
Output                        ``y[o] = sat8(requant(sum_e Wp[o][e] * p[e], Rproj[o]))``, no activation
============================  ======================================================================================

The depthwise convolution is 3x3 with stride 1 and a zero border: tap t = 3(dr+1) + (dc+1)
reads ``x`` at row r+dr and column c+dc, for dr and dc in -1..1, and a position outside
the map reads 0.
The accumulators are signed 32 bits and wrap; no shape within the limits reaches that.
A saturated gate gives exactly 256, so ``d`` = -128 stays -128.
A plain job computes no pooled sums, means or gate, and its scale is 256 for every
channel, so that ``p[e] = d[e]``.

Memory maps
-----------

Weights are signed INT8, and byte j of a 128-bit word is bits 8j+7:8j.
Lane j of a 16-channel group always takes byte j.

===========================  ===========================  ======================================================
Memory                       Words                        Contents
===========================  ===========================  ======================================================
``u_weights_expansion``      g x ``cin`` + c              ``We[16g + j][c]`` in byte j
``u_weights_depthwise``      9g + t (0 to 71)             ``Wd[16g + j][t]`` in byte j
                             72 + 3g + i (72 to 95)       ``Rexp`` records
                             96 + 3g + i (96 to 119)      ``Rdw`` records
                             120 + 3g + i (120 to 143)    ``Rge`` records
``u_weights_projection``     k x ``cexp`` + e             ``Wp[16k + j][e]`` in byte j
``u_weights_reduce``         k x ``cexp`` + e             ``W1[16k + j][e]`` in byte j
``u_weights_gate_expand``    g x ``cr`` + h               ``W2[16g + j][h]`` in byte j
``u_pool_scale``             e (0 to 127)                 ``P[e]``, written by the engine
                             128 + 6g + i (128 to 175)    scales, written by the engine
                             176 + o (176 to 207)         ``Rproj[o]`` in bits 20:0
                             208 + h (208 to 239)         ``Rred[h]`` in bits 20:0
===========================  ===========================  ======================================================

In the depthwise memory, record word i of group g (i = 0, 1, 2) holds the records of
channels 16g + 6i + k in bits 21k+20:21k, for k = 0 to 5 (k = 0 to 3 in word 2).
The other bits of these record words and of the ``Rproj`` and ``Rred`` words are ignored.
Scale word i of group g holds channels 16g + 3i + k in bits 9k+8:9k, for i = 0 to 3 and
k = 0 to 2, and word 4 and 5 hold channels 16g + 12 + 2(i-4) + k for k = 0 and 1.
The engine writes words 0 to 175 of ``u_pool_scale`` itself before it reads them in a job,
and drops ``LOAD`` writes to them.
Words 240 to 255 of ``u_pool_scale`` and 144 to 255 of ``u_weights_depthwise`` are not read.

Reset
-----

``core_rst_n`` is sampled at each rising edge and registered once.
The block is in reset from the edge after the first edge that samples ``core_rst_n`` low
up to the edge after the first edge that samples it high again.
While in reset, ``s_axis_tready``, ``m_axis_tvalid``, ``done`` and ``irq`` are low, and no
beat moves on either stream.
The minimum reset is four cycles: ``core_rst_n`` low at four consecutive rising edges.
A reset clears every job, packet and output state, and every beat held inside the block is
dropped, including an output beat that was offered but not taken.
Memory contents survive a reset.
Every ``LOAD`` word whose beat moved before the reset, also at the edge that first samples
``core_rst_n`` low, is written.
After a reset the host starts again on a packet boundary with a ``JOB`` and reloads every
memory it relies on.
The first cycle after the reset ends, ``s_axis_tready`` may be high, and a beat may be
accepted in it.

Scan
----

In mode ``scan_shift`` (``scan_en`` high), the eight scan chains shift from ``scan_in[i]``
to ``scan_out[i]`` at each rising edge.
Every clock gate is open while ``scan_en`` is high.
The chains invert data at some flops, so the host compares against the pattern from the
scan-inserted netlist.
In mode ``func``, ``scan_en`` must be 0 and ``scan_in`` is ignored.

Throughput
----------

For a single-strip job, pass 2 may follow pass 1 without a gap: the last row of pass 1 is
finished while the first row of pass 2 streams in.
With more than one strip, each strip is finished before the next strip starts.
The workload (14 x 14 pixels, ``cin`` 16, ``cexp`` 64, ``cr`` 16, ``cout`` 16, one strip, output
always ready, input never idle) finishes within 27,000 cycles from the first pass-1
``STRIP`` header beat to the last output beat.

A plain job streams its input once.
The same shape as a plain job in one strip takes about 13,600 cycles: 196 pixels x 64
cycles = 12,544, the tail of 15 pixel slots (960 cycles) after the last input, and about
100 cycles of pipeline fill.
It must finish within 14,000 cycles at 16 lanes, counted the same way from the first
``STRIP`` header beat to the last output beat.
