Release 1.6: the functional ECO on release 1.5's routed block
==============================================================

The change of release 1.6 is made on a copy of release 1.5's routed database (DEF SHA-256
14bd184e460849c3...) by ``make bypass``: synthesis of the patched RTL, then the logic ECO stage
(``flow/7_logic_eco.tcl`` with ``eco/gate_bypass.tcl``), then final timing and views. The stage
compares release 1.5's DEF with the new synthesis (``scripts/eco_patch.py``), adds the new
register and the gates between it and the nets that it changes, sweeps the gates left without a
load, legalizes the new cells with every old cell locked and routes the touched nets again. A
second round repairs what misses the layout's margins, with sizes that keep their footprint and
hold padding only at the ends that miss. The first run below was at 8 threads from commit
ee42868, the corrected one at 6 threads from commit be02386, whose sign-off ran on 8c34810 (a
configuration change only) on the development machine.

Changed nets
------------

The synthesis of the patched RTL differs from release 1.5's routed netlist at 38 registers and
one new register, ``u_stream_in.gate_bypass``. Walking forward from the new register, the
patch finder stops at the first nets whose value, with the register at 0, is that of a net of
the block. Those nets, and one that it forces, are the change:

============  =======================================================  ==========================
Net           Feeds                                                    Change
============  =======================================================  ==========================
``_046602_``  ``u_stream_in`` job start, errors, strip index, pass     ``cr`` check off in a
                                                                       plain job
``_047490_``  ``u_stream_in.pass_q``                                   Expected pass starts at 1
``_047240_``  ``u_pool_gate.gate_state_q``                             Reload request
``_047501_``  ``u_pool_gate.gate_full_q``                              Reload request
``_041360_``  ``u_pool_gate.pool_address``, ``pool_enable``            Scale reads off
``_043720_``  ``u_pool_gate.scaled_q`` (field select of the scale)     Held off
``_043722_``  ``u_pool_gate.scaled_q`` (field select of the scale)     Held off
``_043725_``  ``u_pool_gate.scaled_q`` (field select of the scale)     Held off
``_043825_``  ``u_pool_gate.scaled_q`` (bit 8 of the scale)            Forced low, one AND gate
============  =======================================================  ==========================

With the field selects off, bits 0 to 7 of the scale read 0 through release 1.5's multiplexers.
Bit 8 has no such gate in the new synthesis, so the patch finder forces release 1.5's net low
while the register is 1 (its ``QN``), which mends the 8 upper product bits without copying any
of the multiplier.

Miss: a collision in the first patch
------------------------------------

The first run drew 4,096 uniform random states. It added 55 cells, swept 29 and routed with
no violation, but the sign-off's ``equiv`` check failed one register, and the workload hung on
the final netlist (power and ``ir`` could not run)::

    fail registers: 1 of 13530 registers' next states differ from the synthesised netlist: u_pool_gate.gate_state_q[0]
    error run: the workload test=workload,cases=cases fails on the final netlist: BENCH FAIL, after:
      cycle 219249: watchdog: 219249 cycles, input beat 587 of 766, output beat 0 of 197

One input of the copied reload request had been taken from ``_047229_``, which equals the
wanted function on all 4,096 states but not on a few states where many inputs agree, so an SE
job never reloaded its records. The patterns are now drawn in segments of 1,024 with a bias of
their own per source (ANDs and ORs of up to eight random words), 16,384 in all. The finder then
takes that input as ``_047229_ | _047220_``, one OR2 more. The equivalence checker proved the
new final netlist equal to the patched RTL (``EQUIVALENT (exit 0)``, scan_en held at 0).

Figures of the corrected run
----------------------------

=====================================  =========================================================
Figure                                 Value
=====================================  =========================================================
Cells added by the change              56 (the scan flop ``SDFHx1`` and 55 gates)
Cells swept                            23
Cells added by the repair round        4 hold buffers
Cells resized                          9 in place (footprint kept, mostly to SLVT)
Cells moved                            0
Nets routed again                      183
Router violations                      0 in both rounds
Setup at SS after the change           -72.0 ps, ``gate_bypass`` to ``u_pool_gate.scaled_q[15]``
                                       through the forced bit (``eco_cell_55``)
Hold after the change                  -7.9 ps at the new register's ``D``
After the repair round                 setup +29.3 ps, hold +14.4 ps (layout timer)
=====================================  =========================================================

The forced-scale path's first timing, from the stage's log::

    logic eco: change, worst setup slack -72.0 ps, hold -7.9 ps
    gate bypass: forced scale bit eco_cell_55, setup slack -72.0 ps, hold slack 111.7 ps
    logic eco: round repair, 18 cells new, moved or resized, 55 nets to route again
    logic eco: repair, worst setup slack 29.3 ps, hold 14.4 ps

The new register hangs on ``clknet_leaf_25_clock_north_west_clk``, one of 248 leaf nets with
no clock gate on the path from ``core_clk``, and joins scan chain 2 at position 929, in front of
``u_expansion_array.lane[5].u_lane.product_q[7]``.

The repair round matters for the frozen check. The flow's own repair stage, run on the first
routed change, fixed the same 8 setup ends with 16 sizes but padded hold with 1,496 buffers for
two ends that missed, as it does on every routed build (release 1.5's own stage added 1,508).
Held to the ends that miss, the round adds 4.

Sign-off's ``frozen`` check on the first run, with release 1.5's placement, pins, pin order,
outline, ports and clock tree kept: the 29 swept gates and the new register were its only
findings, and it passed with them listed as exceptions (12 of 12 items). The corrected run
sweeps 23 gates, and the exceptions follow its change record.

Not checked here: the sign-off of the corrected run is in the release record.
