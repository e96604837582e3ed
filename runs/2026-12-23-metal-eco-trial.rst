Metal-only ECO trial
====================

The metal-only ECO stage was tried on the routed block of commit 192e1c1, which has
the spare cells. The change puts a pair of spare inverters into one net, so the function
stays the same. The trial does not ship, and the release is built without it.

Change
------

``eco/trial_inverter_pair.tcl`` looks for nets from one logic cell to one logic cell
within 10 um of a group that still has two tied inverters. It takes the nearest one with
at least 300 ps of setup and 50 ps of hold slack on the routed timing (SS for setup, FF
for hold). It then moves three pins:

.. code-block:: text

   trial: net _023439_ into _064678_/A, setup slack 365.1 ps, hold slack 67.5 ps, group grid_0_0 at 0.3 um
   metal eco: spare_grid_0_0_INVx2_0/A from spare_grid_0_0_low_0 to _023439_
   metal eco: spare_grid_0_0_INVx2_1/A from spare_grid_0_0_low_0 to spare_grid_0_0_INVx2_0_Y
   metal eco: _064678_/A from _023439_ to spare_grid_0_0_INVx2_1_Y
   metal eco: 4 nets to route again: _023439_ spare_grid_0_0_low_0 spare_grid_0_0_INVx2_0_Y spare_grid_0_0_INVx2_1_Y
   metal eco: 0 violations left by the router

The net runs from an INVx1 (``_064676_``) to the A input of a full adder (``_064678_``),
in the south-west corner of the core. The stage checks that no cell was added, removed,
moved or resized. Inside an incremental global route it destroys the wires of the four
nets whose pins changed, then routes them in detail. The router did not stop with
DRT-1231, so the retry for it was not exercised. After the change the adder input had
348.1 ps of setup and 74.2 ps of hold slack on the flow's timing, and the block's worst
slacks stayed at +26.2 ps setup and +12.7 ps hold.

Commands
--------

.. code-block:: sh

   make eco-trial NUM_CORES=4
   signoff validate signoff/peipus_se_eco_trial.toml
   signoff run signoff/peipus_se_eco_trial.toml --only frozen,routing,drc,lvs -j 4 --out build/signoff_eco_trial

``make eco-trial`` took 36 s. The sign-off run took 12.3 minutes, most of it for DRC.

The first sign-off run had ``except = ["spare*"]`` under ``[frozen]`` and failed on it:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 101 s
           fail listed: 1 frozen.except names that match no change: spare*

The base layers showed no change at all, because the trial only moves pins. An
exception that matches nothing is refused, so it was taken out. The configuration then
holds the spare cells to the base layers too.

Verdict
-------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  routing      6 of 6 items passed, 289 s
   PASS  drc          3 of 3 items passed, 733 s
   SIGNOFF PARTIAL peipus_se_eco_trial (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The frozen items were ``base_layers``, ``pins`` and ``outline``, each with ``0 changes``.
LVS traced the GDS's metal and vias to the cells' pins, because ASAP7 has no LVS deck, and
took the macros as their LEF pins.

=================  =====
Figure             Trial
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      4
=================  =====

Second trial, on the release-1.1 layout
---------------------------------------

The same commands ran again on the routed block of release 1.1, the build of the release
run of commit 768e2ac, with its own ``--out``. The trial script picked another net on that
layout:

.. code-block:: text

   metal eco: before the change, worst setup slack 43.1 ps, hold 13.1 ps
   trial: net _044879_ into _085057_/B, setup slack 409.0 ps, hold slack 105.5 ps, group grid_4_0 at 0.3 um
   metal eco: spare_grid_4_0_INVx2_0/A from spare_grid_4_0_low_0 to _044879_
   metal eco: spare_grid_4_0_INVx2_1/A from spare_grid_4_0_low_0 to spare_grid_4_0_INVx2_0_Y
   metal eco: _085057_/B from _044879_ to spare_grid_4_0_INVx2_1_Y
   metal eco: 4 nets to route again: _044879_ spare_grid_4_0_low_0 spare_grid_4_0_INVx2_0_Y spare_grid_4_0_INVx2_1_Y
   metal eco: 0 violations left by the router
   metal eco: after the change, worst setup slack 43.1 ps, hold 13.1 ps

The slacks are the flow's, on the flow's timing of the copy.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  drc          3 of 3 items passed, 891 s
   SIGNOFF PARTIAL peipus_se_eco_trial (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``base_layers``, ``pins`` and ``outline`` each gave ``0 changes``; cells added, removed,
resized and moved 0 each, 4 nets rerouted, 0 router and 0 DRC violations. The release
ships without the change.

Not checked
-----------

The trial was not timed by the sign-off, and it was not run through equivalence, gate
simulation, the bench or the own checks. The routed figures above are the flow's. DRC ran
on the sign-off's usual 68 of 336 windows, and these may not cover the changed nets.
Because the base layers were kept whole, the trial's sign-off has no ``except`` entry,
so any change to a spare cell's placement would fail it. Only one kind of change was tried, once on each layout:
no spare flop, no gate that uses its ties, and no change near a macro.
