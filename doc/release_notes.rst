Peipus-SE release notes
=======================

Peipus-SE (``peipus_se``) is one flat ASAP7 macro with ten SRAMs. Releases 1.0 to 1.4 drop
into one site of the NPU core, and releases 1.5 and 1.6 into a smaller one.
Releases 1.0 to 1.6 are built from the RTL frozen at commit 83e3fc4, and release 1.7 from that
RTL with the sequencer mends of commits b389c28 and a7c023a.
A release's own RTL change needs a reason from a report, a review or a failing test, and comes as a
patch that make applies to a copy of the sources:
``eco/`` for release 1.2, ``grade/speed/`` for the 1.25 GHz grade (release 1.3),
``lp/power/`` for release 1.4 and ``eco/gate_bypass.patch`` for release 1.6.
The testbench and model are locked, so their changes are patches too, among them
``eco/sequencer_mends_tests.patch`` with the tests of the mends, which every copy applies.
The released figures stand side by side in Peipus-SE, section Targets and results.

The sign-off keeps its open items in ``signoff/pending``.
The project's own items are under keys without a colon, each with its figure, and the sign-off
command's own faults are under keys that start with ``tool:`` (there are none).
The SRAM macros have typical timing and power views only, so every figure on an SRAM path,
the SRAMs' power and the IR drop are estimates in every release.

Release 1.0
-----------

Release 1.0 is commit afabb24, the block at 893 ps (1.12 GHz).
It adds to commit 1f82a23 a fault for the slice check's spread rule, the tool notes and the
documents, and changes no RTL, constraint or flow script.
A clean clone of it with an empty ``build/`` ran these commands on one routed database:

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"
   make handoff NUM_CORES=8
   make handoff-check NUM_CORES=8
   signoff run signoff/peipus_se.toml --release -j 8 --out build/signoff_release
   make picture

.. code-block:: text

   SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The second line is the release run, which caught 13 of 13 faults.
Every own check and read-back check passed (run record *Closing sign-off and release 1.0*).

==================================  ==============================================
Figure                              Release 1.0
==================================  ==============================================
Setup slack, ``func``, SS           +36.3 ps
Hold slack, ``func``, SS and FF     +15.3 ps, +3.9 ps
Insertion delay, SS                 300.1 ps (own check), 333.8 ps on the
                                    sign-off's parasitics
Static IR drop                      VDD 1.87% (13.1 mV), VSS 1.63% (11.4 mV)
Power at the workload, TT           95.9 mW
Cells                               51,971 synthesized, 69,381 placed
==================================  ==============================================

Open in release 1.0:

* The DRC deck ran on 68 of the 336 windows, and 13 rules that stock blocks break were not
  judged.
* LVS traced metal and vias to the cells' pins with the SRAMs as black boxes and extracted
  no device.
* The SRAM views are typical only, so SRAM paths, power and IR drop are estimates.
* Dynamic IR drop was not analysed.
* Six mutants of the frozen RTL survive and change no output (Peipus-SE testbench, section
  Mutant check).
* Hold at FF was +3.9 ps, and the views were written from the layout tool's extraction, which
  read input hold at FF 11.7 ps kinder than the sign-off. Release 1.1 fixes both.

Release 1.1
-----------

Release 1.1 is commit 768e2ac.
It readies the base layers for chip integration with hold margin for flat timing at the NPU
top, timing views that agree with the sign-off, spare cells for metal-only fixes, design
rules in the constraints and timing views of mode ``scan_shift``.
A clean clone of it with an empty ``build/`` ran ``make signoff``, ``make handoff``,
``make handoff-check`` and the release run at eight threads, and gave the same two verdict
lines as release 1.0, with 14 of 14 faults caught (run record *Release 1.1*).

A first closing run, on commit 17f294f, failed the release run on one fault.
The fault ``insertion_slow_clock_trunk`` could not be planted, because its script read the
resistor lines of ``clock_root_clk`` without the space that the sign-off's extraction writes
at their end.
Commit 768e2ac mends that script and changes nothing else.

Closed in release 1.1:

* Hold at +31.1 ps at SS and +13.2 ps at FF in both modes (release 1.0: +15.3 and +3.9 ps),
  the worst input port at +20.5 ps at FF (+4.0 ps before) and setup at +50.3 ps at SS.
  The flow's extraction now gives the sign-off's SPEF byte for byte, the ECO reads it before
  the constraints and repairs hold to 12 ps, and the SRAMs' setup and hold requirements are
  derated by 10%, as their delays are.
* The clock trunk is drawn at the kit's 0.032 um on M6 and M7, where both extractions agree
  (4,139 and 4,181 ohm for ``clock_root_clk``), with a second BUFx24 repeating it in the
  middle band.
* The views are written from the sign-off's extraction, and the hand-off set holds the
  ``scan_shift`` views, read back like the functional ones.
* 702 LVT spare cells in 39 groups (1.0% of the placed cells).
* Each mode's SDC sets a maximum transition of 250 ps on data and 100 ps on the clock and a
  maximum fanout of 24. The electrical check passes 19 of 19 items.
* The outline and the 284 signal pins of the abstract LEF equal release 1.0's line for line.

Open in release 1.1:

* The Liberty views miss the aim of 3 ps either way at 6 of 564 port slacks at SS, 6 at TT
  and 2 at FF. They read up to 9.5 ps harsher than the block (``s_axis_tdata[25]`` hold, TT),
  because the model cannot remove clock reconvergence pessimism, and ``scan_in[7]`` hold
  3.7 ps kinder at SS. No view reads a port more than 5 ps kinder, which is the read-back's
  limit.
* The sign-off's draw and four seeded draws read 178 distinct DRC windows, and the other 158
  of the 336 were not checked.
* The spare cells have no ``[[allow]]`` entry, since ``structure`` flags nothing on them.
* The metal-only ECO trial was not timed by the sign-off.
* The SRAM views are typical only, dynamic IR drop was not analysed and flat timing at the
  NPU top was not run.

Release 1.2
-----------

Release 1.2 is commit 3e94420.
It adds the descriptor bit ``irq_on_done`` (bit 66), which sets ``irq`` at the end of an
error-free job too, as a metal-only ECO of release 1.1 built from 15 spare cells
(Peipus-SE interface, section Errors and the status beat, and Peipus-SE plan, section
Release 1.2: interrupt at the end of every job).
The frozen RTL and release 1.1's scripts are unchanged.
The change is a patch in ``eco/`` that make applies to a copy, and the ECO has its own
sign-off configuration, ``signoff/peipus_se_eco.toml``, with the same locked limits and a
``[frozen]`` table against release 1.1's routed database.
``make eco`` runs the change on a copy of release 1.1's routed database, with extraction,
timing and views, into ``build/peipus_se/eco/``, and ``make handoff`` collects the ECO's
hand-off set into ``build/peipus_se/eco/handoff/``.

Sign-off
~~~~~~~~

The figures come from ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` in a clean
clone of 3e94420 with an empty ``build/``, followed by ``make handoff``,
``make handoff-check`` and both release runs (run record *Release 1.2*):

.. code-block:: text

   SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed on both databases, ``make handoff-check`` passed on the ECO's
hand-off set, and each release run caught 14 of 14 faults.
The commit that recorded the release (c725327) changed only documents, ``runs/`` and the DRC
window script.
Release 1.2 is signed off with one own aim missed, the Liberty views (below).

Releases 1.0 and 1.1 stay buildable from their commits, and
``make handoff HANDOFF_DATABASE=block`` still hands off the routed block without the change.

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

* The interrupt at the end of every job, with its seven testbench cases, and six mutants of
  the new logic killed (``make eco-mutants`` on ``tests/eco_mutants/``, also in CI).
* The change is in metal only. No cell was added, removed, moved or resized, the abstract LEF
  equals release 1.1's, and the base layers, pins, pin order, outline, ports and clock tree
  are frozen.
* The new register is stitched into chain 0 and counted by every chain check.
* The Liberty views' harsher hold of up to 9.5 ps came from the layout tool timing the gate
  inputs on one net as if they switched together (run record *Liberty read-back: cause of
  the harsher and kinder ports*).
* DRC read 258 of the 336 windows of the release GDS with no violation, over the sign-off's
  draw and 25 seeded draws.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* The Liberty views read ``scan_in[7]`` hold 3.69 ps kinder than the block at SS (3.10 ps at
  TT), against the aim of 3 ps, because a Liberty pin holds that port's long net as one
  capacitance. It is on ``signoff/pending`` as ``liberty_views_within_3ps``, and the
  read-back still fails a view kinder than 5 ps or harsher than 10 ps.
* The change's routing touches 13 layers (M1 to M7, V1 to V6), so those masks are new. Two
  attempts to keep it below M5 or M7 failed (run record *Release 1.2 ECO: irq_on_done from
  spare cells*).
* The spare cells have no ``[[allow]]`` entry in the sign-off configuration, since
  ``structure`` flags nothing on them.
* The SRAM views are typical only, so SRAM paths, power and IR drop are estimates.
* Six mutants of the frozen RTL survive and change no output (Peipus-SE testbench, section
  Mutant check).
* The sign-off's DRC reads windows, and 78 of the 336 were not read in 26 draws. The run
  record *Release 1.2* lists them, notes the four read windows that share grid cells with
  them, and maps them against the macros. Every one holds shapes of ours: 20 grid cells hold
  our standard cells, 54 our wires over a macro and 8 our wires in the blocked strip east of
  ``u_weights_gate_expand``.
* Dynamic IR drop and flat timing at the NPU top were not run.
* A scan of the tree for repeated code finds repeats mainly in the frozen RTL (the lane
  modules and SRAM wrappers) and in the opening lines shared by the layout stage scripts and
  the check scripts. They were left as they are.

Release 1.3: the 1.25 GHz grade
-------------------------------

Release 1.3 is commit 9b09baa, the 1.25 GHz grade of release 1.2 (Peipus-SE plan, section
Speed grade at 1.25 GHz (release 1.3)).
It is release 1.2's function, the frozen RTL with release 1.2's patch and one patch for speed
in ``grade/speed/``, laid out again at 800 ps in release 1.2's outline with its own
configuration, ``signoff/peipus_se_1250mhz.toml``.
``make grade-source`` applies release 1.2's patches and the patch for speed to a copy of the
frozen sources, and ``make grade`` builds the grade into ``build/peipus_se_1250mhz/`` with
release 1.2's stage scripts and the settings of ``flow/grade_1250mhz.tcl`` (``flow/grade.mk``).
The hand-made mutants of the change are in ``grade/mutants/`` (``make grade-mutants``).

Sign-off
~~~~~~~~

The figures come from ``make grade-signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"``,
``make grade-handoff``, ``make grade-handoff-check`` and the grade's release run in a clean
clone of commit 6ecf361 with an empty ``build/``, whose build inputs equal those of the
release commit 9b09baa (run record *Release 1.3*).
In that clone ``make signoff`` still gave ``SIGNOFF PASS`` on both of release 1.2's
configurations, with routed DEFs byte for byte equal to a build of 3e94420.
Then ``make grade-signoff`` gave

.. code-block:: text

   SIGNOFF PASS peipus_se_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with every own check passing on the grade's database, and ``make grade-handoff-check``
passed.

The grade's release run on 6ecf361 failed 7 of its 16 faults.
Six of them did not carry the routed database into their copy of the project, and one
expected release 1.2's constraints file in its message.
Commit 9b09baa changes only those fault entries, and the release run repeated on the same
build with 9b09baa checked out gave

.. code-block:: text

   SIGNOFF PASS peipus_se_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with 16 of 16 faults caught.
The two faults added since release 1.2 cover the Vt check's clock tree and the exact outline.
Until release 1.4's limits were locked (70b5aed), later commits changed only documents and
``runs/``.
Release 1.3 is signed off.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

* Setup at 800 ps (+27.1 ps at SS, aim +15 ps) and hold (+14.4 ps at FF) in both modes.
* Power at the workload is 107.8 mW at TT, 1.41 mW of it leakage. There is no power limit at
  800 ps.
* The static drop, which failed at 2.05% with release 1.2's grid, reads 1.80% with M5 straps
  over the SRAMs at half the pitch.
* Insertion is 323.5 ps at SS after the trees were allowed 30 ps of skew. At 20 ps they were
  five levels deep and reached 370 ps.
* The Liberty views lie within 3 ps of the block at every port, corner and mode (0 of 564
  slacks more than 3 ps apart), now that every input pin has its own buffer.
* The clock tree is all LVT (892 cells), and SLVT is 2.8% of the cells, reported per unit.
* The outline is held exactly, and the abstract LEF equals release 1.2's line for line.
* The input stream's clock-gate enables come from registers. The locked testbench passes
  unchanged, and 6 of 8 hand-made mutants of the change are killed.
* ``s_axis_tvalid`` reads +27.1 ps of setup at SS in the sign-off, the worst path of the
  block, and +33.2 ps of hold at FF in the layout timer. Before the input stream change the
  layout timer read +60.9 and +23.0 ps.

Release 1.2's Liberty item stays on the pending list as it was released.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

* The input stream change did not gain setup on our layouts. ``s_axis_tvalid`` read +60.9 ps
  without it and +25.3 ps with it in the layout tool, because the port's worst path goes to
  ``ready_q``, which the change does not touch (run record *1.25 GHz grade: input stream
  enables, input buffers and the clock tree*).
* Two mutants of that change survive the locked testbench and are equivalent in function.
  Both are on ``signoff/pending``.
* The grade's sign-off DRC read 226 of 336 windows in 11 draws (the release run's draw, the
  sign-off's own in development and ``--seed 1`` to ``--seed 9``). The 110 unread windows lie
  in 111 grid cells, of which 41 hold our cells, 62 our wires over a macro and 8 our wires in
  the blocked strip east of ``u_weights_gate_expand`` (run record *Release 1.3*).
* M6 straps at half the pitch would have taken the drop lower, but they left the router short
  of tracks at the line buffers' pins and were not kept.
* The bounded equivalence of the input stream before and after the change
  (``make grade-stream-in-equivalence``) covers 16 cycles only.
* The layout times the scan enable's tree as a functional input at 800 ps, because the flow
  leaves ``scan_en`` free so that shift paths get hold repair, while the sign-off holds it at
  0. So 1,043 of its 1,246 buffers and inverters are SLVT, about half of the grade's SLVT
  cells, which the shift period of 10 ns does not need. The fix is a layout-only relaxation
  of that input, and it was not made in this release.
* The SRAM views are typical only, and dynamic IR drop and flat timing at the NPU top were not
  run.
* The grade's constraints repeat release 1.2's except for the period and their title line. A
  scan of the tree for repeated code also finds the two copies of ``stream_in`` in the
  equivalence harness and the opening lines shared by the fault scripts, which were left as
  they are.
* ``make grade-handoff-check`` fails in a clone that has built only the grade, because it
  compares the grade's abstract with release 1.2's file. Release 1.4 fixes this (section
  Part checks in a clone of their own).

Release 1.4: power recovery at 1.12 GHz
---------------------------------------

Release 1.4 is commit b09958b, release 1.2's function at 893 ps with the SRAMs' clock pins
and one register bank gated for power, in release 1.2's site (Peipus-SE plan, section Power
recovery at 1.12 GHz (release 1.4)).
It is the frozen RTL with release 1.2's patch and one patch for power in ``lp/power/``, laid
out again with its own configuration, ``signoff/peipus_se_lp.toml``, which includes the locked
limits with a goal of 72 mW.
It is a part of the same kind as the grade (``flow/part.mk``, ``flow/power_recovery.mk``), built
into ``build/peipus_se_lp/`` with the settings of ``flow/power_recovery.tcl``, and its targets
are the grade's with the prefix ``lp-``.
The hand-made mutants of the power patch are in ``lp/mutants/`` (``make lp-mutants``), and
``make lp-reset-check`` also checks the assertion that the records' clock gate is open in
reset.

Sign-off
~~~~~~~~

The figures come from ``make lp-signoff NUM_CORES=6 SIGNOFF_FLAGS="--record -j 6"``,
``make lp-handoff``, ``make lp-handoff-check`` and the release run in a clean clone of
b09958b with an empty ``build/`` that built only release 1.4 (run record *Release 1.4*).
Beside it, clean clones of the same commit built only release 1.2 and only the grade.
The sign-off gave ``SIGNOFF PASS`` with 29 checks, and the release run gave
``SIGNOFF PASS peipus_se_lp: 30 passed`` with 17 of 17 faults caught.
The added fault puts two clock gates in series.
Release 1.2's two configurations and the grade passed from the same commit, and their routed
DEFs equal those of their releases byte for byte.
The DRC figure adds draws ``--seed 1`` to ``--seed 9`` of the same release GDS to the release
run's draw.
Later commits change only documents, ``runs/`` and the order in which CI runs its parts
(``make ci``), and add release 1.5's locked limits, which no build reads yet.
Release 1.4 is signed off.

Closed in release 1.4
~~~~~~~~~~~~~~~~~~~~~

* Power is 63.9 mW at TT over the workload (1.38 mW of it leakage), against the goal of 72 mW
  and release 1.2's 97.0 mW. Each of the 14 SRAM clock pins has a clock gate, enabled by its
  port's enable, in place of the pin's BUFx12. A gate on the 672 flops of
  ``u_pool_gate.record_q`` has its enable registered a cycle ahead and is open in reset. The
  power per group and memory before and after is in the Peipus-SE plan, section Where the
  power goes.
* The power of release 1.2 is broken down by group, memory, clock pin and register bank (run
  record *Release 1.2: where the power goes*).
* No sink is behind two gates, and insertion is 334.0 ps at SS.
* Every gate enable has more than +116 ps of setup at SS.
* The layout times the scan enable at the shift period, so its 932-cell tree is all LVT.
* The Liberty views lie within 3 ps of the block, and none is kinder. They are harsher by at
  most 0.68 ps at SS, 0.62 ps at TT and 0.44 ps at FF.
* The static drop is 1.09% with release 1.2's grid.
* The outline is held exactly, and the abstract LEF equals release 1.2's line for line.
* The locked testbench passes unchanged, and 7 of 10 hand-made mutants of the power patch are
  killed.
* ``s_axis_tvalid`` reads +106.8 ps of setup at SS and +23.0 ps of hold at FF in the block
  reference of ``make lp-handoff-check``. The worst port hold at FF is +19.5 ps
  (``s_axis_tdata[99]``).
* A part's hand-off check and release run now work in a clone that built only that part,
  where release 1.3's LEF comparison needed release 1.2's build (below).

Part checks in a clone of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the review of release 1.3, ``make grade-handoff-check`` failed in a clone that had built
only the grade, because it compared the grade's abstract with release 1.2's file, and the
grade's release run failed one fault there.
A run in such a clone of 70b5aed reproduced it:

.. code-block:: text

   SIGNOFF FAIL peipus_se_1250mhz: 29 passed; failed: faults

``handoff_lef_pin_moved`` failed because its command fails without the fault (the file is
missing), and the check's own message was lost.
A part's abstract is now compared with release 1.2's SHA-256, which ``flow/part.mk`` holds,
and also with release 1.2's file where it is built.
A missing file without a checksum fails with a line that names it.
In the release run of b09958b, the clone that built only the grade gave
``SIGNOFF PASS peipus_se_1250mhz: 30 passed`` with 16 of 16 faults caught, and the clone that
built only release 1.4 gave ``SIGNOFF PASS peipus_se_lp: 30 passed`` with 17 of 17.

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

* The memories' saving (31.5 of the 33.0 mW) rests on the macros' typical-only views, which
  charge a deselected clock edge as much as a read. With compiled memories it would be
  smaller.
* Three mutants of the power patch survive the locked testbench and are on
  ``signoff/pending``. A gate stuck open changes only power. The pooled-sum memory's gate with
  its test enable at 0 cannot be seen by the testbench, which holds ``scan_en`` at 0. Since
  release 1.5 a scan-enable test of every clock gate runs with the mutants and kills it, so
  ``make lp-mutants`` kills 8 of 10 (run record *Release 1.4: scan-enable test of the clock gates*).
  Removing the line buffers' X mask changes only data that no consumer reads.
* The other register banks were not gated, because none shows 0.3 mW to gain outside an
  existing gate (run record *Release 1.2: where the power goes*).
* Each memory gate is 17.7 ps slower than the BUFx12 it replaces, so insertion at SS rose from
  323.4 to 334.0 ps.
* 114 of the 336 DRC windows were not read by the ten draws of the release GDS (222 read, no
  violation). The run record *Release 1.4* maps them: 44 grid cells with our cells, 63 with
  our wires over a macro and 8 with our wires only.
* The SRAM views are typical only, and dynamic IR drop and flat timing at the NPU top were not
  run.
* The part's constraints repeat release 1.2's except for their title line and the layout's
  scan enable branch, and the new clock gate report shares its opening lines with the other
  check scripts.

CI after the release
~~~~~~~~~~~~~~~~~~~~

With release 1.4, ``make ci`` has four independent branches after the model's tests.
Run one after the other, they took 32.5 minutes on the development machine (clean clone of
9e38a22, empty HOME), over the 20 minutes that CI is kept to.
Since commit 21d87bf they run side by side (``make -j 4``), each in folders of its own, and
``.ci/run`` took 11.7 minutes there (clean clone of 21d87bf, empty HOME).
The three placed DEFs were equal to those of the serial run byte for byte.

Release 1.5: smaller outline
----------------------------

Release 1.5 is commit a88b03f, release 1.4's function at 893 ps laid out again in a die of
146.178 x 191.430 um (27,983 um2, height to width 1.310), 12.5% below release 1.2's site
(Peipus-SE plan, section Area recovery at 1.12 GHz (release 1.5)).
It is release 1.4's sources and constraints with no RTL change, built as a part
(``flow/area_recovery.mk``, ``flow/area_recovery.tcl``) with its own configuration,
``signoff/peipus_se_compact.toml``, which includes the locked limits: at most 28,000 um2, a
ratio of 1.28 to 1.32, and release 1.4's power goal of 72 mW.
Its abstract defines a new site, and the integration notes give its pins and straps.

Sign-off
~~~~~~~~

A clean clone of a88b03f that built only release 1.5 (5 threads) ran
``make compact-signoff NUM_CORES=5 SIGNOFF_FLAGS="--record -j 5"``, ``make compact-handoff``,
``make compact-handoff-check`` and the release run (release record *Release 1.5*):

.. code-block:: text

   SIGNOFF PASS peipus_se_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks, the hand-off and its check exited 0, and the release run caught 18 of 18 faults.
Clones of the same commit signed off release 1.2, the grade and release 1.4 again with routed
DEFs equal to their releases' (acb15666b32d and 36a024362359, 89114dad3df1, d8dbcf2615ef).
The routed DEF of release 1.5 is 14bd184e460849c3 (SHA-256).

Closed in release 1.5
~~~~~~~~~~~~~~~~~~~~~

* The outline goals are met with the core counted on the placement grid, 2,627 sites by 693
  rows. The part starts at 62.2%, its own target, and placement ends at 67.6%.
* The crossings of the line buffer column were counted in release 1.4's routed database (743
  nets, 28 through the open rows that the compact core closes), and the macro map was tried at
  global route three times (run records *Release 1.5: nets across the line buffer column* and
  *Release 1.5: macro map and global route tries*). The first cut kept one track of M6
  overflow; abutting the south memories removed it, and putting the line buffer column on an
  M5 track removed the router's 1,171 faults at the line buffers' pins.
* Setup at SS is +101.7 ps (aim +15), hold +40.1 ps at SS and +14.3 ps at FF in both modes.
  ``s_axis_tvalid`` has +105.3 ps of setup at SS and +21.9 ps of hold at FF, and the worst port
  hold at FF is +19.1 ps (``s_axis_tdata[9]``), in the block reference of the hand-off check.
* Power is 63.7 mW at TT (goal 72, release 1.4 63.9), leakage 1.39 mW, and the static drop
  0.95% on VDD (release 1.4: 1.09% on VSS).
* The lane spread is 14.1 ps (expansion) and 15.5 ps (projection) on the routed block, from
  27.9 and 40.6 ps estimated at placement, with slice columns of 2.905 um derived from the array
  width.
* SLVT is 1.1% of 70,879 cells, the clock tree (1,034 cells) and the scan-enable tree (947) all
  LVT.
* The Liberty views lie within 3 ps of the block, none kinder, and harsher by at most 0.82 ps
  at SS, 0.59 ps at TT and 0.48 ps at FF.
* Pins keep their edges, order and spacing (the west cluster moves 5.952 um with the middle of
  the edge), which the floorplan check tests, and the hand-off check compares the abstract with
  the part's own GDS and pins.
* The locked testbench passes unchanged (15 of 15, coverage 98.8% and 98.9%, mutants 26 of 30
  and 18 of 20, gate simulation 24 of 24), and ``make compact-mutants`` kills 8 of 10 mutants
  of the power patch with the scan-enable gate test.
* Four DRC draws of the release GDS (the release run's own and seeds 1 to 3) found no violation
  in a judged rule, in 150 of the die's 300 windows.

Open in release 1.5
~~~~~~~~~~~~~~~~~~~

* Insertion rose to 344.6 ps at SS (release 1.4: 334.0), 5.4 ps under the 350 ps cap. The
  balancing pads every branch to the latest branch without a pad (the south-east tap, 355.6 ps on
  placement parasitics, which take every clock wire as M5). The clock pins of
  ``u_weights_projection`` and ``u_weights_expansion`` arrive last on the sign-off's parasitics,
  because their branches are mostly pads and gate, which that estimate gets nearly right, while
  the east half of the tree runs on M7 and M6 and lands up to 46 ps under it (plan, section
  Insertion delay of the compact part). Estimating the clock wires as M7 and hanging the memory
  gates on buffers of their own should together bring the latest pin to about 324 ps in a new
  layout of the part, an estimate. No tree change in release 1.6, which is an ECO on release
  1.5's routed database and keeps its clock tree.
* The spare groups keep release 1.2's rule (four groups per unit and a 5 x 5 grid), which gives
  666 cells in 37 groups and 1.39 groups per 1,000 um2 of core (release 1.2: 1.31). The density
  over each unit's placed region is not held equal to release 1.2's (plan, section Area recovery
  at 1.12 GHz (release 1.5)).
* Two mutants of the power patch survive ``make compact-mutants`` as in release 1.4
  (``weight_gate_stuck_open``, ``line_buffer_x_mask_removed``), and are on ``signoff/pending``.
* 150 of the 300 DRC windows were not read by the four draws. The release record maps them: 72
  grid cells with our cells and 78 with our wires over a macro, 16 of them only power grid and
  pins. Three more draws were ended unfinished to free memory during the release runs.
* The SRAM views are typical only, so the memories' power saving and the paths through them are
  estimates, and dynamic IR drop and flat timing at the NPU top were not run.
* The scan-enable gate test's bench declares the block's ports in the same 21 lines as the scan
  flush bench, which the repeated-code check reports; each bench is kept self-contained.

Release 1.7: the sequencer mends
--------------------------------

Release 1.7 is commit 9aa6cf4. It carries three mends of the RTL into every delivered
configuration, and lays each of them out again: release 1.2 (release 1.1's block with the metal
change), the 1.25 GHz grade (release 1.3), release 1.4, release 1.5 and release 1.6 (the logic
change on release 1.5's new block). Each keeps its site, sign-off configuration and abstract.

* A strip that the idle sequencer took in phase 13 was decided in the next cycle, before the look-ahead
  row flags had caught up, so a one-column job with one-beat, one-slot pixels hung (or a plain job
  sent a wrong first beat) at one phase in sixteen. The run start now loads the flags of row 1.
* The output queue had four entries and the sequencer four credits, which covered about 93 cycles
  of a round trip of up to 141, so pass 2 ran at about 24 cycles a pixel at 16/16/16 and 72 at
  16/16/32. The queue and the credits are now nine, and every shape of the schedule table runs at
  its figure (Peipus-SE plan, sections Stream interface and Schedule).
* A header behind an aborted job could be taken at the edge that queued the job's status beat.
  It now waits from that cycle until the beat has been taken, as the interface states.

The testbench and generator are locked, so the tests of the mends are
``eco/sequencer_mends_tests.patch``, which every copy applies: a phase sweep of one-column jobs
(SE and, in release 1.6, plain) and the pass-2 pixel rate of every shape of the table. Both fail
on the unmended RTL (run record *Sequencer mends*).

Sign-off
~~~~~~~~

Three clean clones of 3c961d8 built their parts (release record *Release 1.7*). Commit 9aa6cf4
differs from it in the CI targets and in the floorplan check, which now also counts the spare
flop that release 1.2's change puts into a chain; the release 1.2 clone took that commit before
its hand-off and release run.

.. code-block:: text

   SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_eco: 31 passed; not applicable: antenna, rebuilt, levels   (at 9aa6cf4, record 18/18)
   SIGNOFF PASS peipus_se_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_bypass: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on every configuration, the mutants of release 1.6's change were all
killed, and every hand-off was built and read back but release 1.5's. The release runs did not
pass. Release 1.2's and release 1.4's ended in SIGNOFF FAIL on ``faults`` alone, with every other
check passing, 12 of 14 and 15 of 17 faults caught, and the two faults of the Liberty read-back
reported as ``the command fails without the fault``: the read-back itself now fails, because every
view reads ``m_axis_tready``'s setup 7.8 to 13.3 ps kinder than the block at SS (open, below).
Release 1.6's ended the same way, with 18 of 20 faults caught. The grade's and release 1.5's release runs were stopped by hand, since
they would have failed the same way and the machine had no memory to spare for them.

Release 1.7 is therefore signed off in every configuration's sign-off, but not released: its
hand-off views need the read-back to pass first.

Closed in release 1.7
~~~~~~~~~~~~~~~~~~~~~

* The one-column job ends at every phase in every configuration, and pass 2 runs at the schedule's
  rate at every shape; the workload stays at 26,421 cycles and the plain block at 13,601.
* A header behind an aborted job waits for the queued status beat, as the interface now says.
* The interface states seven port behaviours that it had left open (headers after an abort, any
  type with no job, a strip with two flags, no short or long flag on a bad header, ignored header
  and record bits, and ``LOAD`` words at the reset edge).
* Every configuration meets its timing, insertion, Vt, drop, power, slice and scan targets on its
  new layout (Peipus-SE, section Targets and results). The compact part's insertion fell from
  344.6 to 323.2 ps at SS with its new tree.
* Release 1.6's logic change was found again on release 1.5's new block: 63 cells added, 17
  removed, 14 resized, none moved and 212 nets rerouted (sign-off ``frozen``), with its forced-scale
  path at -107.6 ps at the first timing and +23.6 ps at sign-off, where it is the worst setup path.

Open in release 1.7
~~~~~~~~~~~~~~~~~~~

* The Liberty views read ``m_axis_tready``'s setup kinder than the block at SS: by 10.2 ps in
  release 1.2 (aim 5), 7.8 ps in the grade, 12.6 ps in release 1.4 and 13.3 ps in release 1.6
  (aim 3), so the read-back fails and the release runs with it. The port now reaches the sequencer's
  credit count through the output queue's pop, the grade's worst setup path. The grade, which
  buffers every input at its pin, reads it kinder too, so the port net alone does not explain it,
  and the cause was not traced (``signoff/pending``, ``liberty_views_within_3ps``).
* Release 1.2's block starts at 55.4% of its outline, against the 54% at which the outline was
  fixed at RTL freeze. The nine-beat queue adds about 400 um2, the die is at the 32,000 um2 goal,
  and the grade and release 1.4 share the site, so the outline stays (``signoff/pending``,
  ``floorplan_utilization``).
* The queue's eight shift entries load on every refill and are not gated. At about 0.18 mW each
  they would pass release 1.4's rule for a gated bank, but the mends add no feature.
* DRC read only the sign-off's own draw of each configuration (68 of 336 windows, 60 of 300 in
  the smaller site), and for release 1.6 two more draws (126 of 300 windows). Two of the 12
  windows that hold release 1.6's 63 new cells were not read. No draw found a violation in a
  judged rule.
* The plain workload's power is still not computed, and the forced-scale path is still timed as a
  single-cycle path.
* The SRAM views are typical only, so the memories' power and the paths through them are
  estimates, and dynamic IR drop and flat timing at the NPU top were not run.
* The release 1.4 power patch's two mutant survivors stay on ``signoff/pending``.
* CI took 25.1 minutes on a clean clone of 9aa6cf4 beside one or two sign-offs, over the 20
  minutes that it is kept to, although release 1.6's checks and release 1.2's mutants now run
  side by side.
* The logic ECO stage still repeats about 30 lines of the repair and metal ECO stages.

Release 1.6: plain blocks
-------------------------

Release 1.6 is commit 0df6db2, release 1.5 with the ``JOB`` field ``gate_bypass`` (descriptor
bit 71), which runs a job as a plain block: one pass of expansion, depthwise and projection with
every scale at 256 (Peipus-SE plan, section Plain blocks as a functional ECO (release 1.6)).
The RTL change is ``eco/gate_bypass.patch`` on release 1.5's sources, with the model, the case
generator and the testbench changed by patches beside it, and new cases in ``tests/cases``.
Its layout is a functional ECO on release 1.5's routed database (``make bypass``), so release
1.5's site and abstract carry over. The part has its own configuration,
``signoff/peipus_se_bypass.toml``, which includes the locked limits (release 1.5's, and at most
14,000 cycles for the plain block at 16 lanes) and freezes release 1.5's placement, pins, pin
order, outline, ports and clock tree and the supply layers above the signal layers.

Sign-off
~~~~~~~~

Three clean clones of 0df6db2 built only their own parts (release record *Release 1.6*). The
one for release 1.6 (6 threads) ran ``make bypass-signoff NUM_CORES=6 SIGNOFF_FLAGS="--record -j
6"``, which builds release 1.5 to its routed block, makes the change and signs the part off,
``make bypass-handoff``, ``make bypass-handoff-check`` and the release run:

.. code-block:: text

   SIGNOFF PASS peipus_se_bypass: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se_bypass: 31 passed; not applicable: antenna, rebuilt, levels   (faults 20/20, record 21/21)

The own checks, the mutants of the change, the hand-off and its check exited 0, and the release run caught 20 of 20 faults.
Release 1.5's routed DEF there is 14bd184e460849c3 and release 1.6's d6568123010be4ae (SHA-256).
The other clones signed off release 1.2 again (both configurations PASS, routed DEFs
acb15666b32d and 36a024362359 as released) and rebuilt the grade and release 1.4 to their
routed DEFs (89114dad3df1 and d8dbcf2615ef, as released), whose configurations and DEFs are
unchanged, so their sign-offs were not repeated.

Closed in release 1.6
~~~~~~~~~~~~~~~~~~~~~

* A ``JOB`` with ``gate_bypass`` at 1 runs a plain block. With the bit at 0 the locked
  testbench passes unchanged on the patched RTL (workload 26,421 cycles), and the port traces of
  every locked run equal release 1.5's in every cycle (``scripts/port_trace_compare.py``, which
  fails on a patched copy that starts SE jobs at pass 2). No locked case sets bit 71
  (``make descriptor-bit-check``, and its fault), and the patched generator writes every case
  file again byte for byte (``make plain-cases-check``).
* The plain workload takes 13,601 cycles against the goal of 14,000 at 16 lanes. The testbench
  patch adds plain jobs at the limits and the mode changes, resets and aborts of the
  specification's outcome tables, run after the interrupt test in one run, so the design
  description keeps its twelve runs. Coverage of the patched RTL is 98.8% of lines and 98.9% of
  branches, and gate-level simulation of the final netlist passes all 12 runs from four starts.
* The change is an all-layer ECO on release 1.5's routed database: 60 cells added (the scan flop,
  55 gates and 4 hold buffers), 23 removed, 9 resized in place, none moved, 190 nets rerouted
  (sign-off ``frozen``, which keeps release 1.5's placement, pins, pin order, outline, ports,
  clock tree and the layers V7 to V9). The equivalence checker and the sign-off's ``equiv`` and
  ``rtl`` checks prove the final netlist equal to the patched RTL.
* The new register is a scan flop on an ungated leaf of the tree and a port register of
  ``s_axis_tdata[71]``, whose hold is +15.3 ps at FF. Every port register lies within 9.3 ps of
  the mean at SS, and the register joins scan chain 2 (13,516 flops, flush passes). The insertion check shows no added
  register behind a clock gate, with a fault that hangs it on a gated leaf.
* Setup at SS is +37.4 ps (aim +15) on the forced-scale path, which had -72.0 ps at the ECO's
  first timing; hold is +37.3 ps at SS and +14.1 ps at FF in both modes.
* Insertion 344.7, 254.1 and 205.0 ps at SS, TT and FF, SLVT 1.1% of 70,916 cells with both trees
  LVT, lane spread 14.2 and 15.5 ps, scale path 7 cycles, static drop 0.95%, power 63.7 mW at TT
  (release 1.5: 63.7 mW).
* ``make bypass-mutants`` kills all 10 hand-made mutants of the change. The one that only reads
  the scale words in a plain job changes no port, and a monitor bound to ``u_pool_scale``'s model
  in the plain workload kills it (the sign-off's design check keeps the testbench from reaching
  inside the design, so the monitor is a run of the mutant script).
* The abstract LEF equals release 1.5's (SHA-256 c07f3446...), and the Liberty views lie within
  3 ps of the block, none kinder, harsher by at most 0.81 ps at SS, 0.59 ps at TT and 0.48 ps at
  FF.
* The spare cells stay free and the spare map is release 1.5's.
* ``runs/README.rst`` indexes every run record since release 1.3.

Open in release 1.6
~~~~~~~~~~~~~~~~~~~

* Release 1.5's insertion, 344.7 ps at SS, carries over with its 5.3 ps under the cap, and
  release 1.6 makes no tree change (plan, section Insertion delay of the compact part).
* The plain workload's power was not computed, because the sign-off's power check reads the SE
  workload's activity only.
* The forced-scale path into ``scaled_q`` is the block's worst setup path (+37.4 ps at SS). It
  is timed as a single-cycle path, although ``gate_bypass`` changes only at a ``JOB``.
* The ECO's patch finder compares the netlists on random states; its choices are proved by the
  equivalence check only afterwards, which caught one wrong choice in the first run (run record
  of the ECO).
* Seven DRC draws of release 1.6's GDS (the sign-off's own and seeds 1 to 6) found no violation
  in a judged rule and read 184 of the die's 300 windows. The 21 windows that hold the change's
  60 cells were all read. The 116 unread windows are mapped in the release record, on 117 grid
  positions, one of which also holds a read window.
* The SRAM views are typical only, so the memories' power and the paths through them are
  estimates, and dynamic IR drop and flat timing at the NPU top were not run.
* The release 1.4 power patch's two mutant survivors stay on ``signoff/pending``.
* CI with release 1.6's sixth branch took 21.8 minutes beside one release sign-off and 27.0
  beside two, over the 20 minutes that it is kept to.
* The logic ECO stage repeats about 30 lines of the repair and metal ECO stages (legalizing with
  old cells locked, the router's DRT-1231 retry), which the repeated-code check reports; those
  stages were left as they are, so that releases 1.2 to 1.5 keep their routed DEFs.
