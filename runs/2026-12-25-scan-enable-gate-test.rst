Release 1.4: scan-enable test of the clock gates
================================================

Release 1.4 contains 25 clock gates, each an ICGx1_ASAP7_75t_L behind the ``clock_gate``
wrapper: the ten of release 1.2's sources (stream slots, lane arrays, line buffer and partial
sums) and the fifteen of the power patch (fourteen SRAM clock pins and the records' bank in
``u_pool_gate``). With ``scan_en`` asserted every gate must pass ``core_clk`` whatever its
enable, so that scan shift clocks every flop and every macro.

Cause
-----

The locked testbench holds ``scan_en`` at 0 in every run, and there a gate's output does not
depend on its test enable. The mutant pool_gate_test_enable_low (0 on the test enable of
``u_pool_scale``'s gate) therefore survived ``make lp-mutants``, with 7 of 10 killed.

Fix
---

A short test of our own, ``scripts/scan_gate_tb.sv``, runs the part's RTL with the bench's
cell models. It holds ``scan_en`` at 1 through the 4 reset cycles and 64 idle cycles after
them, with every input at rest, and samples each gate's GCLK a quarter period after every edge
of ``core_clk``. Any sample that differs fails the test with the gate named. The gates are not
listed by hand. ``scripts/scan_gate_test.py`` takes every cell model of the testbench with a
GCLK pin and binds a follower into each of its instances, so a gate added in any module is
checked too, and the test fails when it finds none. A missing file, a missing simulator, a
failed build or a run that does not end with ``SCAN GATE PASS`` is never a pass.

After the scan-enable part the test drops ``scan_en`` to 0 in the same idle state for 8 cycles
and counts the gates that stay shut. On the unmutated sources all 25 do, so idle really holds
every functional enable low and the test exercises each gate's test enable.

``scripts/eco_mutants.sh`` runs the test once on the unmutated sources, and stops with
``FAIL eco_mutants`` unless it passes there. It then runs it on each mutant that survives the
bench, so that a failure counts as a kill. Every part built by ``flow/part.mk`` gets it through
the script, as does release 1.2's ``make eco-mutants``. The build takes about 15 s with 4 jobs
and the run 2 ms.

Results
-------

=====================================  ==========================  ==================================
Mutant                                 Before                      After
=====================================  ==========================  ==================================
pool_gate_test_enable_low              survived                    killed by the scan-enable gate test
weight_gate_stuck_open                 survived                    survived
line_buffer_x_mask_removed             survived                    survived
The other seven                        killed by ``+test=irq``     killed by ``+test=irq``
``make lp-mutants``                    7 of 10                     8 of 10
``make grade-mutants``                 6 of 8                      6 of 8
``make eco-mutants``                   6 of 6                      6 of 6
=====================================  ==========================  ==================================

.. code-block:: text

   unmutated: 25 clock gates checked over 68 cycles with scan_en at 1, 25 of them shut in idle with scan_en at 0
   pool_gate_test_enable_low killed by the scan-enable gate test: SCAN GATE FAIL scan_gate_tb.dut.u_pool_scale.u_clock_gate.u_cell: gated clock 0 while core_clk is 1 at 0.670 ns with scan_en at 1
   weight_gate_stuck_open SURVIVED
   line_buffer_x_mask_removed SURVIVED
   FAIL eco_mutants: 8 of 10 killed

The grade and release 1.2 have 10 gates each, all checked and all shut in idle. Their verdicts
are unchanged.

Fault
-----

The mutant itself is the fault. In its copy the pooled-sum gate never opens, so all 68 samples
of its high phase fail, and the test exits 1. The same mutated copy given to
``scripts/eco_mutants.sh`` as the unmutated sources stops the whole run:

.. code-block:: text

   SCAN GATE FAIL scan_gate_tb.dut.u_pool_scale.u_clock_gate.u_cell: gated clock 0 while core_clk is 1 at 0.670 ns with scan_en at 1
   SCAN GATE FAIL: 68 samples of gated clocks differ from core_clk
   FAIL eco_mutants: the scan-enable gate test does not pass on the unmutated sources, see build/scan_proto/badwork/unmutated.log

A ``clock_gate`` wrapper with its cell replaced by a plain assignment ended with
``SCAN GATE FAIL: no clock gate cell in the design`` and exit status 1. A copy without the
sources, cell models whose gate has no GCLK pin, a wrapper that does not compile and a PATH
without Verilator each ended with ``SCAN GATE ERROR`` and exit status 2, which the mutant script
counts as a test that could not run, never as a kill.

Not checked
-----------

weight_gate_stuck_open passes the test, which only notes that the five weight gates stay open
in idle with ``scan_en`` at 0. It stays on the pending list. The test runs the RTL with the
bench's gate model, not the routed netlist, and it does not shift the scan chains. The layout
was not rerun, because the design and the testbench are unchanged.
