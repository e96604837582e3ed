Sequencer mends
===============

Two faults of the frozen RTL were in every delivered configuration. A one-column strip whose
pixel is one beat and one slot hung the block (or, in a plain job, sent a wrong first beat) when
the idle sequencer took it in phase 13, and pass 2 ran below the schedule's rate wherever the
output credits ran out.

Causes and fixes
----------------

``next_row_flags_q`` is loaded in every cycle with the flags of ``row_q + 1``. A run start sets
``row_q`` to 0, but the register still held the previous run's row plus one for a cycle. A strip
taken in phase 13 is decided in phase 14, the next cycle, and with one column and one group the
row advanced onto those stale flags, so row 1 was not the merge point and its pixel was taken for
a pass-2 output whose records never came. The run start now loads the flags of row 1 itself
(commit b389c28).

The sequencer had four credits, one for the head register of ``stream_out`` and one for each of
its three queue entries, taken at the issue decision and returned when ``m_axis`` takes the beat.
A scratch bench that printed every take and return measured the round trip with
``m_axis_tready`` high: 93 cycles at 16/16/16, and 125 and 141 cycles for the two beats at
16/16/32. At two beats every 32 cycles, seven beats are still out when the next pixel asks for
two, so nine entries are the least that keep the rate. We swept the entries on the release 1.2,
grade, release 1.4 and release 1.6 sources with nine one-strip jobs of height 6 (mean period of
the middle half of the output pixels, cycles a pixel):

==========  =====  =====  =====  =====  =====  =====  =====  =====  ======
Entries     16/    16/    16/    16/    24/    16/    8/     16/    32/
            16/16  16/32  32/32  48/32  40/32  64/32  64/16  64/16  128/32
==========  =====  =====  =====  =====  =====  =====  =====  =====  ======
Schedule    16     32     64     96     96     128    64     64     256
4           23.5   71.1   87.5   103.8  103.8  128.0  64.0   64.0   256.0
8           16.0   35.7   64.0   96.0   96.0   128.0  64.0   64.0   256.0
9           16.0   32.0   64.0   96.0   96.0   128.0  64.0   64.0   256.0
==========  =====  =====  =====  =====  =====  =====  =====  =====  ======

Ten and twelve entries gave the same figures as nine on the release 1.2 sources. The queue and
the credits are therefore nine (``OUTPUT_ENTRIES``).

The issue asked for every other registered look-ahead that assumes a cycle between its load and
its first use. A trace of each one in the base RTL and in the four release patches, with a
scratch bench that compared each look-ahead with the live value at its use (every header
delayed to each of 16 phases, random gaps and back-pressure, 33 resets a case), found one more:
``ready_q`` of ``stream_in`` took a header behind an aborted job at the edge that queued the
job's status beat, one edge before the interface allows. The header decision now also waits on
``status_push`` (commit a7c023a). The other look-aheads held: the row constants from ``height``
(six or more cycles before a run can start), the decision, descriptor and schedule registers,
the merge decision, the gate hold, the drain counters (84 and 150 cycles against measured last
uses at 82 and 139), the gate's records and the patches' enables.

Tests
-----

The testbench and generator are locked, so the two tests are ``eco/sequencer_mends_tests.patch``,
applied after release 1.2's patches in every copy. The first version of the tests edited the
locked bench, generator and release 1.2 bench patch, and the sign-off's ``lock`` check failed
(``3 of 35 locked files are missing or changed``); the tests then moved into the patch with the
same text. On the unmended RTL:

.. code-block:: text

   phase job 0: STRIP header taken at edge 75 after reset (11 mod 16)
   cycle 14405: phase job 0: STRIP header offered after edge 73, no end after 5024 cycles, input beat 40 of 40, output beat 0 of 2
   pixel_rate 16/16/16: output pixels 2 to 95 in 2224 cycles, 23.91 a pixel (longest 48), plan 16, too slow
   pixel_rate 16/16/32: output pixels 2 to 47 in 3200 cycles, 71.11 a pixel (longest 112), plan 32, too slow
   cycle 42524: pixel_rate: 5 of 9 shapes slower than the schedule's pixel time
   plain_phase job 0: STRIP header taken at edge 59 after reset (11 mod 16)
   cycle 127080: output beat 0: expected tlast 1 tdata ...9c, got tlast 0 tdata ...81

On the mended RTL every shape is at its figure, the sweeps pass at all 16 phases, the workload
stays at 26,421 cycles and the plain block at 13,601, and the bench check passes 15 of 15 on
release 1.2 and release 1.6 (``signoff run CONFIG --only lock,design,bench``).

Layout
------

The first routes of the mended RTL (commit a7c023a, development builds) passed on every part but
the grade, whose global route at b389c28 left one track of overflow on M6 at the west edge of
``u_weights_expansion`` (x 72 um, y 172 um); the same flow routed it without overflow at
a7c023a. The block's synthesis fills 55.4% of release 1.2's outline, against the 54% at which it
was fixed at RTL freeze; the die is at the 32,000 um2 goal and two other releases share its site,
so the miss is listed open and the floorplan check reads it from ``signoff/pending`` (a stale row
there fails it, seen with a row for the aspect, which passes: ``FAIL pending ... exit 1``).

=========================  ===========  ===========  ===========  ===========
Development build          Release 1.2  Grade        Release 1.4  Release 1.5
=========================  ===========  ===========  ===========  ===========
Starting utilization       55.4%        55.8%        55.4%        63.6%
After placement            60.4%        60.8%        60.3%        69.1%
Setup SS, layout timer     +40.6 ps     +20.8 ps     +83.2 ps     +42.1 ps
Hold FF, layout timer      +14.0 ps     +13.0 ps     +14.4 ps     +14.3 ps
=========================  ===========  ===========  ===========  ===========

Release 1.6's logic ECO found its change again on the new release 1.5 block (62 cells added, 17
swept, 14 resized); its forced-scale path read -107.6 ps at the first timing and +21.6 ps after
the stage's repair round. The signed-off figures are in the release record.
