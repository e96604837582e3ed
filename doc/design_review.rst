Peipus-SE design review
=======================

The Peipus-SE plan was reviewed twice before its RTL was written.
The first round had only the requirements and the first architecture plan, and worked
concrete cases through it, looking at ordinary operation, at limits, errors and mode
changes, and at the budgets.
The second round worked cases through the plan as fixed after the first.
Each finding below comes with its failing case, and every one but R4 changed the plan or
the Peipus-SE interface.

A serious finding gives wrong or lost results or misses a target.
A minor one would have been found later, at some cost.

The last column names the testbench runs and the flow checks that cover each finding.
Testbench runs are named by their plusarg (``+test=NAME``).
The testbench has twelve runs: ``workload``, ``largest``, ``shapes``, ``gate``,
``loads``, ``errors``, ``stress`` (seeds 1 and 2, and seed 3 on the ``errors`` case),
``reset_mid`` and ``reset_random`` (seeds 1 and 2).
All twelve pass on the RTL at commit 17d3738 in the sign-off command's bench check, which
runs them in Verilator.
The layout rows (R4, R7 and P6) are covered by flow checks, and of those only the
floorplan check had been run at that commit.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Every requantization saturated to INT8, so the gate expand gave at most 127 and
       the scale at most 255.
       With the depthwise ReLU off and d = -128, the operand is
       (-128 x 255 + 128) >> 8 = -127, and each output is off by that channel's
       weight.
     - serious
     - The gate expand saturates to -128..128, and the scale is that value plus 128
       (9 bits), so a saturated gate gives 256.
     - ``+test=gate``, with a saturated gate, ReLU off and d = -128, bit-exact against
       the model
   * - R2
     - The depthwise requantizer drains 16 lanes in cycles 9 to 24 of a group, but the
       next group reloads the lanes at cycle 16, so lanes 7 to 15 were lost.
       The projection lanes had no result registers, so each output pixel either lost
       sums or stalled 15 cycles (2,940 cycles at the workload, 29,300 in all).
     - serious
     - A 20-bit result register in each depthwise lane, and two 32-bit result registers
       in each projection lane (about 1,350 flops).
     - ``+test=workload`` (``FIGURE block_cycles``) and ``+test=largest`` (``cout``
       32), bit-exact
   * - R3
     - A pass-2 ``STRIP`` whose header says 198 beats ends on beat 100.
       The open output packet then never closes, and counting on would take the next
       job's headers as pixels.
       After a reset in mid-packet, pixel data from the host was decoded as a header
       and could ``LOAD`` garbage.
     - serious
     - Job abort, as the Peipus-SE interface, section Errors and the status beat, now
       states.
       A short ``STRIP`` is completed with zero pixels, bad packets are discarded, and
       after a reset the host restarts on a packet boundary.
     - ``+test=errors`` (short and long ``STRIP``, bad type, ``LOAD`` out of range) and
       ``+test=reset_mid`` (reset in mid-``STRIP``, then a new job)
   * - R4
     - Counted from the clock pin, ``done`` must reach its pin by 893 - 27 - 450 =
       416 ps, which a register clocked 350 ps late cannot meet.
     - raised as serious
     - No change.
       Port budgets count from the mean clock arrival at our registers, because the
       neighbours' clocks are matched to ours, so the insertion delay cancels.
       Registers on port paths must sit within 30 ps of the mean arrival.
     - Sign-off timing (sdc, clocks, slack) at every corner after routing
   * - R5
     - After the last input pixel, output (12, 13) and row 13 remain, so the pass-2
       tail is 15 pixel slots (960 cycles), not 14.
       The measurement window and ``cr`` were not fixed.
     - minor
     - The budget reads about 26,400 cycles, the window starts at the first pass-1
       ``STRIP`` header, the workload uses ``cr`` 16, and the testbench also reports
       the count from the ``JOB`` header.
     - ``+test=workload``, which measures 26,421 cycles (``FIGURE block_cycles``) and
       26,827 from the ``JOB`` header (``FIGURE job_cycles``)
   * - R6
     - At ``cin`` 8 a group took 8 cycles, but the depthwise memory must serve 15
       reads and the expansion requantizer 16 results in it.
     - minor
     - A group lasts at least 16 cycles.
     - ``+test=shapes`` at ``cin`` 8 and ``cin`` 1, bit-exact
   * - R7
     - The 256x128 memories cannot turn, because their M4 pins would face a
       horizontal edge.
       Three south memories lying down need 252 um of a 147 um edge, and the east
       edge cannot hold the depthwise memory and four line buffers (218 um in 191 um).
     - minor
     - All macros stand upright in R0 or MY, buses cross the macros on M5 to M7,
       and the plan gives a macro map with coordinates, pin sides, channels and
       blockages.
     - Floorplan check script in CI (orientation, pin sides, keep-outs) and the
       congestion map of the first placement
   * - R8
     - At 12 lanes, bytes 12 to 15 of each weight word have no lane, and one group
       per word would need 352 words at the largest shape.
     - minor
     - The memory maps hold for 16 lanes only.
       A smaller ``LANES`` is an architecture change and gets a review of its own.
     - The first synthesis counts 51,344 cells at 16 lanes, under the ceiling of
       98,000 cells in the sign-off limits, and the RTL keeps 16 lanes

The first round also checked these and found them sound: memory depths at the largest
shape, line-buffer words and the reuse of the column delay, port occupancy, pooling
partial widths, INT32 headroom, a one-cycle 8 x 8 multiply and 32-bit accumulate at SS,
the three-stage requantizer, SRAM read paths with the 10% macro derate, the scale path
latency, pin counts on the west and south edges, and the hand-over from pass 1 to pass 2
at map heights of 1 and 2.
Static IR drop was not checked, because the round had no sheet or via resistances.

Plan review
-----------

For this round the fix column gives the mechanism as it is built in the RTL, or for P6
as it is placed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - P1
     - The host sends the next ``JOB`` right after the last pass-2 ``STRIP``.
       Any ``JOB`` header started a fresh job, so it cleared the running job while its
       tail was still being computed, and at the workload at least the last 15 output
       beats and the status beat were lost.
     - serious
     - ``stream_in`` inspects each header while ``s_axis_tready`` is low.
       After a job's last strip every header is held until that job's status beat has
       been taken.
       A ``JOB`` while strips are still expected raises the order error at once, which
       aborts the job, and it starts the next job once the aborted job's status beat
       has been taken.
     - ``+test=errors`` (``JOB`` while a pass-2 strip is expected), ``+test=shapes``
       (eight jobs back to back), ``+test=loads`` (a second job right behind the
       first) and ``+test=stress`` with seed 3 (the ``errors`` case with random input
       gaps and output stalls)
   * - P2
     - A 20-column map comes in strips 16 and 6 columns wide.
       The last row of strip 0 was finished during the first row of strip 1, as between
       the passes, but it needs 15 pixel slots and strip 1's row has 6, so 9 outputs
       were lost.
     - serious
     - The sequencer finishes every strip with a row of internal pixels and one more
       pixel before it takes the next strip.
       Pass 2 takes their place only in a one-strip job whose pass-2 strip has the same
       width and arrives before any other header or an abort.
     - ``+test=shapes`` (a 20-column map in strips of 16 and 6 columns, and maps in
       four and in seventeen strips), bit-exact
   * - P3
     - At ``cout`` 32 each projection lane takes two cycles per operand, 32 cycles for
       a group of 16 channels.
       At ``cin`` 16 a pass-2 group lasted 16 cycles, so the projection array fell 16
       cycles behind in each group and lost the operands it had not taken.
     - serious
     - A pass-2 slot lasts 32 cycles when ``cout`` is above 16 (and a slot of either
       pass when ``cin`` is above 16).
       Each operand goes to the accumulator of output j and is replayed 16 cycles
       later into that of output j + 16.
       A pixel starts only when ceil(``cout``/16) output credits are free.
     - ``+test=shapes`` (``cin`` 16, ``cexp`` 64, ``cout`` 32 and ``cin`` 24,
       ``cexp`` 40, ``cout`` 32) and ``+test=largest`` (``cin`` 32, ``cout`` 32),
       bit-exact
   * - P4
     - ``LOAD`` packets for the projection, the gate and their records could arrive
       between pass-1 strips, because pass 1 does not use them.
       But the gate expand records lie in the depthwise memory, which pass 1 reads in
       15 of 16 cycles, and the other records lie in ``u_pool_scale``, where the
       previous strip's flushes still run.
       A ``LOAD`` word met a read on the same port, and no rule gave the order.
     - serious
     - A ``LOAD`` header is held with ``s_axis_tready`` low until the datapath is
       idle, with every slot drained, no strip waiting, the pixel buffers empty and
       the gate neither running nor due.
       The gate therefore runs before a ``LOAD`` sent between the passes.
       A ``LOAD`` clears the valid flag of the Rproj ring, which is loaded again before
       the next pass-2 output.
       ``LOAD`` writes to words 0 to 175 of ``u_pool_scale`` are dropped.
     - ``+test=loads`` (gate records and weights loaded between the pass-1 strips, new
       records between the passes, words 0 to 175 of ``u_pool_scale`` loaded with
       random values, and a second job sent back to back with no ``LOAD`` of its own),
       bit-exact
   * - P5
     - At ``cexp`` 16 a pass-2 pixel is one group of 16 cycles (32 at ``cout`` 32).
       In it ``u_pool_scale`` had to deliver 6 scale words and one projection record
       per output channel on one port, 22 reads in 16 cycles at ``cout`` 16.
     - serious
     - The Rproj records of the 16 or 32 output channels are kept in a 32-entry
       register ring, loaded by the gate and again before the next pass-2 output after
       any ``LOAD``.
       A pass-2 slot reads only its six scale words from ``u_pool_scale``.
     - ``+test=shapes`` (``cexp`` 16 at ``cout`` 32, 16, 3 and 1) and ``+test=loads``
       (the ring loaded again after the ``LOAD`` packets between the passes),
       bit-exact.
   * - P6
     - ``u_line_buffer_3`` stood at x 86.7, y 63.6 in MY, with its pins east.
       The lower 20 um of its pin side faced the west side of ``u_weights_reduce``
       with no open rows, so those pins could not be reached.
     - minor
     - ``u_line_buffer_3`` moves to x 110.1, y 128 in R0, above ``u_pool_scale``,
       which moves to x 110.1, leaving 15 um in front of both.
       The blockage at x 86.7 to 95.1 extends up to y 84.
     - Floorplan check script (pin sides, keep-outs, orientation) and the congestion
       map of the first placement

Change review of release 1.2
----------------------------

Release 1.2 lets a job ask for ``irq`` at its end (descriptor bit 66, ``irq_on_done``),
as a metal-only change of release 1.1 built from spare cells.
The change request was reviewed against the interface document and the input and output
stream RTL, and the request as built already carries the fixes below.
Testbench runs of this section are those of the patched testbench, whose new run
``+test=irq`` holds the seven cases of the change (called cases 1 to 7 here, in the order
of the interface document's rules: bit at 1, bit at 0, a job with an error, a clear at
the same edge, two jobs back to back, an order error, and a reset in mid-job).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - C1
     - Loading the new register on ``state_q == STATE_JOB_BODY && accept`` puts one more
       load and one or two spare stages on ``s_axis_tvalid``, the input with the least
       setup slack (+51.0 ps at SS).
     - serious
     - The register loads in every cycle of ``STATE_JOB_BODY``, from registers alone.
       The input side is ready in every cycle of that state and leaves it only at the
       accepting edge or at reset, so the register ends with the accepted beat's bit.
     - The ECO's sign-off timing, with setup and hold at the register quoted in the ECO's
       run record, and cases 1, 5 and 6
   * - C2
     - A spare flop outside the chains ends full scan, and both the hand-off chain table
       and the floorplan check skipped every ``spare_*`` flop by name, so neither would
       show it.
     - serious
     - The spare scan flop is stitched into the nearest chain in metal, with that chain's
       scan enable and scan input, and its ``QN`` drives the next scan input like every
       other flop's.
       The chain checks skip only a spare flop whose ``D`` is still on a tie cell.
     - Scan flush of all eight chains of the ECO's netlist, the hand-off chain table
       (13,514 flops) and the floorplan check on the ECO's database
   * - C3
     - An order-error ``JOB`` was thought able to load its descriptor before the aborted
       job's status beat is taken.
       In the RTL such a ``JOB`` is held like any other until that beat is taken.
     - minor
     - The interface document states that the order-error ``JOB`` is held.
     - Case 6 checks that ``s_axis_tready`` stays low until the aborted job's status
       beat is taken
   * - C4
     - A test written as "``irq`` rises at the edge after the status beat is taken"
       expects ``irq`` one edge after ``done``, while both are registered at the edge
       that takes the beat.
     - minor
     - ``irq`` is set at the edge that takes the status beat, the edge at which ``done``
       goes high.
     - Cases 1 and 4
   * - C5
     - The testbench set its expected ``irq`` from bit 7 alone, so an error-free job
       with the new bit set would fail there.
     - minor
     - The testbench keeps bit 66 of each descriptor that it sends and expects ``irq``
       with bit 7 or that bit set.
     - Cases 1 to 7, and six mutants of the new logic (``make eco-mutants``), each
       killed by ``+test=irq``

Change review of the 1.25 GHz grade
-----------------------------------

Release 1.3 hardens release 1.2's function again at 800 ps in release 1.2's outline (Peipus-SE
plan, section Speed grade at 1.25 GHz (release 1.3)).
The review read the requirements, the plan with that section, the grade's limits and the records
of the 1.12 GHz block, and the plan already carries the fixes below.
The severity is that of the case as it was raised.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - G1
     - ``s_axis_tvalid`` was estimated to go from +51.0 ps to about -42 ps at 800 ps.
       It drives ``accept``, ``pixel_write`` and the four slot clock-gate enables, and hold
       buffers sit on its shared port net, so every SLVT swap that gains setup at SS loses FF
       hold that LVT delay must buy back (a net gain of about 0.06 ps per ps swapped).
       An input register slice would take the next ``JOB`` header before the running job's
       status beat, which the interface and the locked testbench forbid.
     - serious
     - The slot clock-gate enables come from ``ready_q``, ``state_q`` and the write pointer,
       a slot's beat register loads whenever it is the write target, and ``accept`` only sets
       the valid bit and moves the pointer.
       Port behaviour is unchanged cycle for cycle, and there is no register slice.
       Each input pin drives one buffer at the pin, and repair leaves the port net alone, so
       hold delay goes on the branches.
     - The locked testbench on the grade's RTL, unchanged, and
       ``make grade-stream-in-equivalence``.
       Setup at SS and hold at FF at every input port, from the port slack table of
       ``make grade-handoff-check``.
       The ``s_axis_tvalid`` path before and after the change, in the run record "1.25 GHz
       grade: input stream enables, input buffers and the clock tree"
   * - G2
     - The floorplan check required a starting utilization within 0.5 points of 54%, which left
       91 um2 (1.1% of cell area) for the grade's synthesis at 800 ps, so any upsizing would fail
       CI.
       The goal ``die_area_um2`` of at most 32,000 um2 also passes a 155.0 x 201.5 um die, which
       does not fit release 1.2's site.
     - serious
     - The grade's die is exactly 157.356 x 203.310 um, held by the goals ``die_width_um`` and
       ``die_height_um`` in the grade's locked limits.
       With ``outline_exact`` the floorplan check tests the die and the core exactly and reports
       the starting utilization instead of holding it to 54%.
     - The sign-off goals on ``die_width_um`` and ``die_height_um``.
       The grade's floorplan check, in CI on the placed grade (``make grade-check-floorplan``,
       which ``make grade-ci`` runs) and on the routed grade
       (``make grade-check-floorplan-final``, fault ``floorplan_die_widened``).
       The abstract LEF compared with release 1.2's line for line by
       ``make grade-handoff-check``
   * - G3
     - An LVT BUFx2 is 1.74 times slower at SS than at FF, and an SLVT one 1.63 times.
       Two 150 ps branches balanced at SS, one LVT and one SLVT, arrive 6 to 7 ps apart at FF,
       against 5.0 to 5.2 ps of FF hold margin above the 8 ps floor.
     - serious
     - The clock tree stays LVT, and SLVT comes only from timing repair on data paths.
       Hold repair adds LVT buffers.
       The skew bound inside each tree became 30 ps later, to keep the balanced insertion under
       350 ps, and the figures in the last column are those of that tree.
     - The Vt check's report of the clock tree by flavour, which fails on any cell that is not
       LVT (fault ``vt_mix_slvt_clock_buffer``).
       Insertion delay at SS, TT and FF (``make grade-check-insertion``).
       FF hold of at least 8 ps in both modes in the grade's sign-off
   * - G4
     - SLVT leaks about ten times as much as LVT in the TT views.
       At 32% SLVT the leakage rises from 1.4 to about 5.3 mW, power to about 112 mW, and the
       static drop reaches about 2.2% with release 1.2's grid, not 2.08%.
     - minor
     - M5 straps at 1.35 um over the SRAMs and line buffers, half of release 1.2's pitch, take
       14% off the drop.
       M6 at half the pitch took the router's last tracks at the line buffers' pins, so it was
       not used.
       The estimate was repeated after the first route with SLVT.
     - The sign-off's ``power`` and ``ir`` on the grade's routed database, with leakage
       reported.
       The run record "1.25 GHz grade: power grid over the SRAMs"

The development runs of the grade show where these cases stand (Peipus-SE plan, section Speed
grade at 1.25 GHz (release 1.3), which names the runs).
The case of G1 did not occur on our layouts.
With release 1.2's RTL ``s_axis_tvalid`` had +50.9 ps at SS in the first route, and with the
change +25.3 ps (run record "1.25 GHz grade: input stream enables, input buffers and the clock
tree"), where the locked testbench passes 15 of 15 runs.
We kept the change, because it takes the port off the clock gates and adds 10 ps to its FF hold.
In development build r4 the clock tree is 892 LVT cells, insertion is 323.5, 240.7 and 197.1 ps
at SS, TT and FF, and FF hold is +14.4 ps in both modes.
SLVT stayed at 2.8% of the cells, so leakage is 1.41 mW, power 107.8 mW and the drop 1.80%,
where release 1.2's grid gave 2.05% in the first route.
The floorplan check passes with the exact outline and 54.6% starting utilization.
``make grade-handoff-check`` of the release run found the abstract LEF equal to release 1.2's
line for line and every Liberty view within 3 ps of the block, none kinder.

Change review of release 1.4
----------------------------

Release 1.4 is release 1.2's function at 893 ps with the memories' clock pins and one register
bank gated, laid out again in release 1.2's outline (Peipus-SE plan, section Power recovery at
1.12 GHz (release 1.4)).
The review read the requirements and the plan with that section, and the plan already carries
the fixes below.
Its findings keep the numbers of that review, P1 to P4, which are not the plan review's rows of
the same names above.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - P1
     - A draft gated register banks under release 1.2's own gates (the lane arrays' result
       registers and the pooling partials).
       Two gates in series put those flops at 373 to 383 ps at SS against the 350 ps cap, or,
       unbalanced, clock each result register 50 ps after its accumulator.
     - serious
     - No sink has more than one gate between it and the clock root.
       Each memory gate takes the place of the BUFx12 at its macro's clock pin, resized to
       ICGx4, and the only bank gate (``u_pool_gate.u_record_gate``) gates registers on the
       ungated clock.
       The gate takes 52.7 ps at SS where the buffer took 35.0 ps (45.6 ps on a line buffer).
     - The insertion check at SS, TT and FF, which counts the gates on every sink's path and
       fails on two (fault ``insertion_two_gates_in_series``), and hold at the SRAM pins
       (``scripts/gate_report.tcl``).
   * - P2
     - A bank gate enabled by its load alone gets no edge in reset, because the event that
       loads the bank is reset too, so the bank keeps its state, or X after power-up.
     - serious
     - The records' gate is enabled by ``record_load_q || reset``, and the RTL assertion
       ``record_gate_open`` holds that the gate is open in reset and in every cycle that
       loads the records.
       The records have no clear term.
     - The four-state reset check on the part's RTL (``make lp-reset-check``), the reset runs
       of the locked testbench, and the assertion, which stops the bench on the mutants
       ``record_gate_without_reset`` and ``record_gate_enable_late``.
   * - P3
     - A bank gate's clock pin arrives about 180 ps before its flops' at SS, so its enable has
       about 687 ps where the load mux had about 866 ps.
     - medium
     - ``record_load_q`` is a register that holds, a cycle ahead, exactly the records' load
       terms (the reload shift from ``reload_pending_q`` and the output drain's next state).
       The memory gates' enables are their ports' enables, which already met the macros' setup.
     - Setup at SS of every gate enable at the first placement, clock tree and route
       (run record "Release 1.4: first placement, clock tree and routes"), and the locked
       testbench.
   * - P4
     - The power goal rests on the memories' typical views, which charge a deselected clock
       edge as much as a read, where a compiled memory spends little.
     - note
     - The goal is 72 mW, and register gating is taken only where the release 1.2 power report
       shows at least 0.3 mW to gain (only ``u_pool_gate.record_q``).
       The integration notes and the plan say that the memories' saving is an estimate tied to
       those views.
     - The sign-off's ``power`` goal on the part's routed database, with the groups before and
       after in the plan (run record "Release 1.2: where the power goes").

Change review of release 1.5
----------------------------

Release 1.5 is release 1.4 laid out again in a die of at most 28,000 um2 with a height to width
ratio of 1.28 to 1.32 (Peipus-SE plan, section Area recovery at 1.12 GHz (release 1.5)).
The review read the requirements and the plan with that section, and the plan already carries
the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - Row
     - Case
     - Rating
     - Fix
     - Covered by
   * - A1
     - A draft took the width from the MAC arrays (56 to 51 um) and the depthwise region (40 to
       35 um). ``u_line_buffer_3`` and ``u_pool_scale`` face ``u_weights_depthwise`` across that
       region, which needs 15 + 8.36 + 15 = 38.4 um, so the floorplan stopped with "the macro
       columns do not fit".
     - serious
     - The region keeps 39.1 um (``depthwise_region_width``), because ``u_pool_scale`` stands
       only where an M5 track runs 18 nm inside its pins, and the lane arrays take the rest
       (slice columns 2.905 um, derived from the array width).
     - The part's floorplan check (15 um of open rows before every pin side, 15.31 um before
       ``u_weights_depthwise`` on the routed part) and the slice check's lane spread on the
       routed database (``make compact-check-slices``).
   * - A2
     - Line buffers 0 to 2 stack to 100.8 um over the 84 um south memories. In a 185.6 um core
       the 2.16 um macro grid puts ``u_line_buffer_2`` at y 84.24, so its pin side faces the
       back of ``u_weights_reduce`` for 1.92 um.
     - serious
     - The core is 693 rows (187.11 um) tall and 2,627 sites wide, counted on the placement
       grid: a 146.178 x 191.430 um die, 27,983 um2, ratio 1.310. ``u_line_buffer_2`` stands at
       y 86.4, above the memories' top at 86.16.
     - The part's floorplan check (outline goals, keep-outs, orientation) and the sign-off's
       goals ``die_area_um2`` and ``die_aspect``.
   * - A3
     - The compact core closes the open rows under ``u_line_buffer_2``, the column's only
       crossing below M5, beside the M6 channel that overflowed in release 1.4's first routes.
     - serious
     - The crossings were counted in release 1.4's routed database (743 nets, 28 of them through
       that window), and the map was tried at global route with the density target (0.70) above
       the fill. The first try kept one track of M6 overflow at ``u_weights_expansion``'s pin
       side, and the outline was adopted only after the south memories were abutted, which gave
       the blockages' 1,311 um2 back to placement and took the overflow away.
     - Run records "Release 1.5: nets across the line buffer column" and "Release 1.5: macro map
       and global route tries" (overflow per try, congestion maps), and the router's violations
       on the routed database (sign-off ``routing``).
   * - A4
     - At 54% the 16,502 um2 of cells and macros need a 30,559 um2 core, more than the whole
       28,000 um2 die, and the floorplan check tested either 54% or an exact die.
     - note
     - The part starts at 62.2%, its own target, and release 1.2 keeps 54%. With
       ``outline_goal_area`` and ``outline_goal_aspect`` the floorplan check tests the outline
       goals and reports the starting utilization.
     - The part's floorplan check in CI (``make compact-ci``) and on the routed part (faults
       ``floorplan_die_widened`` and ``floorplan_pins_out_of_order``).

The review also read these and found them sound: the stream pins stand in a cluster at 0.096 um
pitch, so the shorter west edge keeps their pitch and only moves the cluster (by 5.952 um, with the
middle of the edge), and the static drop, insertion delay, setup, FF hold and power had room in
release 1.4.

Change review of release 1.6
----------------------------

Release 1.6 adds the ``JOB`` field ``gate_bypass`` for plain blocks, made as a functional ECO on
release 1.5's routed database (Peipus-SE plan, section Plain blocks as a functional ECO (release
1.6)). The review read the requirements and the plan with that section, release 1.5's
specification, plan, the RTL of the touched units, the case generator and release 1.2's ECO, and
the plan already carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - Row
     - Case
     - Rating
     - Fix
     - Covered by
   * - B1
     - The case generator ORs random values into the descriptor's ignored bits. Job 302 of the
       ``shapes`` case sets bits 67 to 70, so a field there would turn a locked SE job into a
       plain job, and the locked testbench would fail.
     - serious
     - The field is bit 71, which no locked case sets. The patched generator takes bit 71 out of
       its mask, and every case file it writes again is equal to the committed one.
     - The locked testbench on the patched RTL (sign-off ``bench``, workload 26,421 cycles), the
       port trace comparison of every locked run on release 1.5's and the patched RTL
       (``scripts/port_trace_compare.py``), ``make descriptor-bit-check`` with its fault
       (``make descriptor-bit-fault``, sign-off fault ``descriptor_bit_71_set_in_locked_case``)
       and ``make plain-cases-check``.
   * - B2
     - ``job_start`` clears ``records_valid`` and ``gate_done``, and the reload request waits for
       ``gate_done``, which only the gate sets, so a plain job would stop at its first output
       pixel until a reset. The reload also reads record words 176 to 207 of ``u_pool_scale``.
     - serious
     - The reload request takes ``gate_done`` or ``gate_bypass`` and rises as soon as a plain
       job's strip runs. The pass-2 scale reads are suppressed in a plain job, and only the two
       gate memories stay idle.
     - The plain workload (``FIGURE plain_block_cycles``, goal
       ``plain_block_cycles_at_16_lanes``) and the plain jobs of every shape in the testbench
       patch (``+then=plain_all``).
   * - B3
     - A new flop placed by the descriptor logic on a leaf behind a slot gate of ``stream_in``
       (or behind ``u_partial_gate`` or ``u_record_gate`` in ``pool_gate``) keeps its old value,
       because those gates never open while a descriptor comes in.
     - serious
     - The ECO hangs the new register on the nearest leaf net with no clock gate on its path
       (``clknet_leaf_25_clock_north_west_clk``). It is a port register of
       ``s_axis_tdata[71]`` and sits within 30 ps of the mean arrival, with its hold repaired.
     - The insertion check with the change record (no added register behind a gate; fault
       ``insertion_new_register_gated``), gate-level simulation of the ECO's netlist with the
       plain tests (sign-off ``gatesim``) and the sign-off's clocks check.
   * - B4
     - A bypass term in the sequencer's issue decision would change ``advance``, which loads
       about 60 registers, and copying their logic would take most of the sequencer's 1,242
       cells.
     - note
     - No such term. The patch is limited to the bypass register and ``cr`` check, the expected
       pass, the reload request, the scale reads and the forced scale, and the ECO copies only
       the gates between the new register and the nets that it changes.
     - The change record of the ECO run (cells added, removed, resized and nets rerouted) and
       the sign-off's ``frozen`` check.
   * - B5
     - A multiplexer in front of the operand register would load lane j+1's value into lane j,
       because ``depthwise_result`` has moved on by then.
     - note
     - The scale is forced to 256 ahead of the product into ``scaled_q``. In the routed block
       this is one AND gate on bit 8 of the scale and the three field selects held off.
     - The plain tests (every lane, channel counts that are not multiples of 16) and the
       forced-scale path's slack at the ECO's first timing run (run record of the first ECO run).

Change review of the sequencer mends
------------------------------------

The sequencer mends give every delivered configuration a run start that loads the row flags of
rows 0 and 1, a nine-beat output queue with nine credits, and a header after an abort that waits
from the cycle in which the status beat is queued (Peipus-SE plan, sections Stream interface,
Sequencer and Schedule). The review read the requirements and the plan with those sections, and
no RTL. Its credit model gave 23.9, 16 and 16 cycles a pixel at 16/16/16 and 71.8, 35.9 and 32 at
16/16/32 for four, eight and nine credits, as the plan states.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - Row
     - Case
     - Rating
     - Fix
     - Covered by
   * - C1
     - Five more queue entries are at least 645 scan flops with their hold and shift logic, about
       400 um2. Release 1.2's outline was fixed at RTL freeze at 54% starting utilization and its
       die is at the 32,000 um2 goal, so the mended synthesis starts above 54.5%, and growing the
       die would also move the site that releases 1.3 and 1.4 share.
     - serious
     - The outline stays, and the starting utilization of 55.4% is listed open in
       ``signoff/pending`` (``floorplan_utilization``), where the floorplan check reads it.
     - ``make check-floorplan`` (FAIL utilization, open), in CI and on the routed block.
   * - C2
     - Release 1.5's die is 27,983 um2 of at most 28,000, it started at 62.2%, its first global
       route had overflowed, and its insertion was 5.4 ps under the cap, while the queue adds
       about 645 sinks behind no gate at the west edge.
     - serious
     - None to the plan. The part is laid out again in the same die. It starts at 63.6% and is
       69.1% after placement, routes without overflow, and its insertion at SS came out at 323.2
       ps, below release 1.5's 344.6, since the tree was built again.
     - The part's sign-off and ``make compact-check-insertion`` (release record of the mends).
   * - C3
     - The cell, size and power figures of the plan and the README were those of the old queue.
       Eight shift entries at 0.18 mW each would now pass the power recovery's rule of at least
       0.3 mW to gain for a gated bank.
     - minor
     - The README and release notes carry the figures of the mended runs. The queue is not
       gated, because the mends add no feature; the bank is listed as open in the release notes.
     - Sign-off ``power`` of each part (release record of the mends).
   * - C4
     - Nothing ran the new rates, and at 16/16/32 the ninth credit comes back with no cycle to
       spare, so a round trip three cycles longer would slow that shape to about 36 cycles a pixel.
     - minor
     - A run measures the steady pass-2 pixel period of every shape of the schedule table,
       16/16/32, 16/32/32 and 16/48/32, and fails above the figure.
     - ``+then=pixel_rate`` (after ``+test=gate``) in every delivered configuration.
   * - C5
     - Where the status beat waits, and whether it takes or returns a credit, was not stated. A
       returned credit would let the next job put ten beats into nine entries.
     - note
     - The plan states that the status beat takes and returns no credit and is queued only with the
       datapath idle and an entry free. The RTL returns a credit only for a result beat.
     - ``+test=stress`` (random back-pressure over back-to-back jobs) with the queue's overflow
       assertion, and ``+test=errors``.
   * - C6
     - In a one-strip job the merged rows stand in for pass 1's last rows, which are the rows whose
       flags a run start loads. The plan did not say whether the merge is a run start.
     - note
     - The merge takes the pass-2 strip into the running strip and is not a run start, so the row
       flags run on. Only a strip taken by an idle sequencer loads rows 0 and 1.
     - ``+then=phase``: one-strip jobs of height 1 and 2, one column wide, taken at every phase,
       and ``plain_phase`` in release 1.6.
