Release 1.2: where the power goes
=================================

Release 1.2 draws 97.0 mW at TT over the workload (sign-off run of the release 1.2 ECO's
database, ``make signoff`` on commit 70b5aed, 26,958 cycles at 893 ps). This record splits that
figure by group, memory, clock pin and register bank, to decide what release 1.4 gates. The split
is made by ``scripts/power_breakdown.py build/signoff/peipus_se_eco`` from the run's own
per-instance power (``power/instances.tsv``), its activity annotation and the macros' Liberty,
and it adds up to the run's total.

Groups
------

==================================  =========
Group                               mW
==================================  =========
SRAM macros, from their views       43.97
Added per macro by the limits       21.80
Registers (13,514 flops)            15.64
Clock buffers                        6.89
Clock gates (ten)                    0.01
Combinational logic                  8.54
Spare cells                          0.11
Total                               96.97
==================================  =========

Leakage is 1.38 mW of the total. The 21.8 mW added per macro instance (3.0 mW for each 256x128
memory, 1.5 mW for each line buffer, 0.8 mW for the pooled-sum memory) comes from the limits
for the static drop and does not depend on activity, so no gating touches it.

Memories
--------

The macros' views charge 1.345 pJ on each edge of each clock pin, whether the port is enabled
or not. Every clock pin sees 2.24 edges per ns at 893 ps, which is 3.01 mW a pin and 42.2 mW
over the fourteen pins, nearly all of the views' 44.0 mW. A port is busy in a cycle where its
enable is 1, read from the activity of ``ce_in``, ``ren_in`` and ``wen_in``.

===========================  =====  ======  ===========  ======
Memory                       Pin    mW      Busy cycles  Busy
===========================  =====  ======  ===========  ======
``u_weights_expansion``      clk    3.01    25,152       93.3%
``u_weights_depthwise``      clk    3.01    24,504       90.9%
``u_weights_projection``     clk    3.01    12,608       46.8%
``u_weights_reduce``         clk    3.01    128          0.5%
``u_weights_gate_expand``    clk    3.01    128          0.5%
``u_line_buffer_0``          rclk   3.01    4,648        17.2%
``u_line_buffer_0``          wclk   3.01    840          3.1%
``u_line_buffer_1``          rclk   3.01    4,648        17.2%
``u_line_buffer_1``          wclk   3.01    840          3.1%
``u_line_buffer_2``          rclk   3.01    4,328        16.1%
``u_line_buffer_2``          wclk   3.01    792          2.9%
``u_line_buffer_3``          rclk   3.01    4,328        16.1%
``u_line_buffer_3``          wclk   3.01    792          2.9%
``u_pool_scale``             clk    3.01    11,096       41.2%
===========================  =====  ======  ===========  ======

With each pin's clock gated by its port's enable, a pin would take 3.01 mW times its busy
share, which saves about 31.5 mW: 21.6 on the line buffers, 6.0 on the reduce and gate-expand
weights, 1.6 on the projection weights, 1.8 on the pooled sums and 0.5 on the expansion and
depthwise weights. That is about 65.5 mW before the gates' own power.

Register banks
--------------

A bank here is one register of all its lanes. The largest:

===================================================  =====  ======  ==============================
Bank                                                 Flops  mW      Clock
===================================================  =====  ======  ==============================
``u_pool_gate.partial_q``                            1,280  1.221   behind ``u_partial_gate``
``u_expansion_array.lane[*].u_lane.accumulator_q``   512    1.037   behind the lane gate
``u_pool_gate.record_q``                             672    1.007   core clock
``u_projection_array.lane[*].u_lane.accumulator_q``  1,024  0.749   behind the lane gate
``u_expansion_array.lane[*].u_lane.result``          512    0.651   behind the lane gate
``u_expansion_array.lane[*].u_lane.product_q``       256    0.650   behind the lane gate
``u_stream_out.queue_data_q``                        384    0.542   core clock, three slots
``u_pool_gate.reduced_ring_q``                       256    0.356   core clock
===================================================  =====  ======  ==============================

Banks behind an existing gate can only get a gate of their own at that gate's level, and the
lane arrays load in most cycles of their pass, so none of them was taken. Of the banks on the
core clock, ``u_pool_gate.record_q`` loads only on a reload or an output drain
(``drain_q`` is 1 in 11.9% of the cycles), so a gate saves most of its 1.0 mW. Each slot of
``u_stream_out.queue_data_q`` takes 0.18 mW and loads on every refill, and
``u_pool_gate.reduced_ring_q`` takes 0.36 mW in all, so neither has 0.3 mW to gain. Release 1.4
therefore gates the fourteen memory clock pins and ``u_pool_gate.record_q``.
