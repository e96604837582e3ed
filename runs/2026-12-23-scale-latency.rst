Scale-path latency
==================

The scale-latency check of release 1.0 passed with 5 cycles, "seen on 6 of 8 reads", but
on the same run read 50 showed 6 cycles and read 101 no change in any operand register.
That check inverted the whole scale word of a read, took the first cycle in which any
projection ``operand_q`` differed, and reported the earliest figure over the reads, so
it measured the first scale of a word and skipped a read that it could not observe.

Cause
-----

The pooling and gate unit's lane pipeline was printed for both reads. A scale word feeds
three channels (two in words 4 and 5) in consecutive cycles from the scale word register,
so its scales reach ``operand_q`` after 5, 6 and 7 cycles. A zero depthwise output gives
a zero operand with any scale, and a small one can give the same rounded operand for a
scale and its inverse.

.. code-block:: text

   read  address  word  channels  depthwise outputs  first change
   50    130      2     6, 7, 8   0, 20, 0           channel 7, 6 cycles
   101   133      5     14, 15    0, 0               none

Fix
---

The check now flips bit 8 of one scale per run, which moves the operand by exactly the
depthwise output, and measures every scale of a read. Its twelve sampled reads (two of
each word, early and late in pass 2) serve only channels with nonzero outputs in the
workload case. A read that is not reached or changes no operand fails the check by name,
and the check reports the worst latency of the reads.

=============================  ==================================  ==================================
``make check-scale-latency``   Release 1.0 (afabb24)               90871a8
=============================  ==================================  ==================================
Figure                         5 cycles, earliest first change     7 cycles, worst of all scales
Reads measured                 7 of 8, read 101 skipped            12 of 12, each scale separately
Per read                       5, 5, 6, none, 5, 5, 5, 5           7 (words 0 to 3), 6 (words 4, 5)
=============================  ==================================  ==================================

The RTL is unchanged, and 7 cycles is within the limit of 8.

Fault
-----

The fault ``scale_latency_extra_stages`` adds four registers after the scale product. The
bench then stops at its first wrong output beat, so only the three sampled reads before it
are measured, and the other nine fail as not reached:

.. code-block:: text

   scale read 25 (word 1 at address 129, address register loaded at edge 14325): scales reach the operand registers after 9, 10, 11 cycles, latency 11 cycles
   scale read 116: cannot run, not reached, the run ended after 35 scale reads
   FAIL scale_latency: 11 cycles from the scale SRAM address register to the projection operand registers, the worst of 3 measured reads, and 9 of 12 sampled reads cannot run (limit 8)

Its ``says`` text is now ``FAIL scale_latency: 11 cycles``.
``signoff run signoff/peipus_se.toml --only faults -j 4`` caught it ("the command exited
with 2 and printed 'FAIL scale_latency: 11 cycles'"). In that run the fault
``floorplan_unmirrored_macro`` could not run, because the build held no placed layout,
and the release faults were not planted. The other own checks and the sign-off command
were not rerun, because only the check, its bench and the fault changed.
