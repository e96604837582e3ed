Release 1.6: RTL of plain blocks
================================

Release 1.6 lets a job skip squeeze-excitation when its descriptor sets ``gate_bypass`` (bit
71). The change is ``eco/gate_bypass.patch``, applied to a copy of release 1.5's sources after
its three patches. It touches four modules and adds one flop.

==============  =====================================  ==================================================
Module          Register or net                        Change
==============  =====================================  ==================================================
``stream_in``   ``gate_bypass`` (new flop, output)     Reset to 0, loaded from ``s_axis_tdata[71]`` in
                                                       every cycle of ``STATE_JOB_BODY`` on the ungated
                                                       clock, as ``irq_on_done`` is
``stream_in``   bad-job check in ``STATE_JOB_CHECK``    The ``cr`` range check applies to SE jobs only
``stream_in``   ``pass_q``                             Starts at ``gate_bypass`` instead of 0
``sequencer``   ``reload_request``                     In a plain job raised whenever a strip runs and
                                                       the records are not valid, with no ``gate_done``
``pool_gate``   ``scale``                              256 in a plain job, ahead of the product into
                                                       ``scaled_q``
``pool_gate``   ``scale_read``                         Held low in a plain job
``peipus_se``   ``gate_bypass``                        Wired from ``stream_in`` to the other two
==============  =====================================  ==================================================

The sequencer's issue decision is untouched. A plain job runs only strips with the pass bit at
1, so ``merge_point`` and the gate hold stay off without a new term, and the gate never starts.

We raise the reload when the strip starts rather than at ``job_start``. The host sends its
``LOAD`` packets after the ``JOB``, and any ``LOAD`` clears ``records_valid``, so a reload at
``job_start`` would be undone before the first strip in almost every job. The reload must not
start while a ``LOAD`` is writing, because ``LOAD`` writes take the port of ``u_pool_scale``
without arbitration. A running strip rules that out, since a ``LOAD`` header waits for an idle
datapath.

Locked testbench
----------------

Every run that ``lp/design.json`` lists was run in the simulator on the patched copy, with
``+period_ns=0.893`` and the run's own seed. All 12 end with ``BENCH PASS``, and the workload
prints ``FIGURE block_cycles 26421``, as on release 1.5.

.. code-block:: text

   +test=workload                                 BENCH PASS  FIGURE block_cycles 26421
   +test=largest, shapes, gate, loads, errors     BENCH PASS
   +test=stress +seed=1                           BENCH PASS
   +test=stress +seed=2 +case=shapes              BENCH PASS
   +test=stress +seed=3 +case=errors              BENCH PASS
   +test=reset_mid                                BENCH PASS
   +test=reset_random +seed=1 +seeds=2            BENCH PASS
   +test=irq                                      BENCH PASS

Port traces against release 1.5
-------------------------------

``python3 scripts/port_trace_compare.py`` builds release 1.5's copy and the patched one in
``build/port_trace``, binds a trace module into ``peipus_se`` in both, runs all 12 locked runs on
each (four at a time) and compares every port in every cycle, from the first edge on.

.. code-block:: text

   run 1 (+test=workload +cases=SOURCE/tests/cases): 26958 cycles equal; release 1.5 BENCH PASS, patched BENCH PASS
   run 2 (+test=largest +cases=SOURCE/tests/cases): 68734 cycles equal; release 1.5 BENCH PASS, patched BENCH PASS
   ...
   run 12 (+test=irq +cases=SOURCE/tests/cases): 10691 cycles equal; release 1.5 BENCH PASS, patched BENCH PASS
   PORT TRACE PASS: 12 runs, every port equal in every cycle

To see it fail, we added the mutant that starts every job at pass 2:
``python3 scripts/port_trace_compare.py --work build/port_trace_fault --jobs 1 --patch
eco/gate_bypass.patch --patch eco/bypass_mutants/expected_pass_one_always.patch``.
Every run differs, and the script exits 1.

.. code-block:: text

   run 1 (+test=workload +cases=SOURCE/tests/cases): DIFFERENT, cycle 417: s_axis_tready 0 / 1; release 1.5 BENCH PASS, patched BENCH FAIL
   run 2 (+test=largest +cases=SOURCE/tests/cases): DIFFERENT, one trace ends after 1290 cycles, the other goes on for 67443 more; ...
   PORT TRACE FAIL: 12 of 12 runs differ

Plain-block testbench
---------------------

With the plain-block testbench and model patches (``eco/gate_bypass_bench.patch`` and
``eco/gate_bypass_model.patch``) applied after the RTL patch, and the ``plain_*`` cases, all 17 runs pass in the simulator: the 12 above and
``+test=plain_block``, ``plain_limits``, ``plain_modes``, ``plain_stress +seed=4`` and
``plain_reset``. The plain block takes ``FIGURE plain_block_cycles 13601``, against the goal of
14,000, so the reload adds no stall.

Mutants
-------

The ten mutants in ``eco/bypass_mutants`` were run by ``scripts/eco_mutants.sh``, which
builds each in Verilator and runs it until the first failing run, then tries the scan-enable
gate test on a survivor.

==============================  =====================================  =====================================
Mutant                          Locked testbench (12 runs)             With the plain-block runs (17 runs)
==============================  =====================================  =====================================
bypass_kept_by_next_job         killed by ``stress +case=errors``      killed by ``stress +case=errors``
bypass_on_gated_clock           survived                               killed by ``plain_block``
cr_check_in_plain_job           survived                               killed by ``plain_block``
expected_pass_one_always        killed by ``irq``                      killed by ``irq``
expected_pass_zero_always       survived                               killed by ``plain_block``
reload_not_raised               survived                               killed by ``plain_block`` (watchdog)
reload_without_strip            survived                               killed by ``plain_block``
scale_forced_to_255             survived                               killed by ``plain_limits``
scale_not_forced                survived                               killed by ``plain_block``
scale_reads_not_suppressed      survived                               survived
==============================  =====================================  =====================================

The locked cases hold no plain job, so they can kill only the mutants that change SE jobs.
``bypass_kept_by_next_job`` dies there because random beats with bit 71 set pass by while
``STATE_JOB_BODY`` waits for the descriptor, and the mutant keeps such a bit.

``scale_reads_not_suppressed`` survives every run and the scan-enable gate test. It changes only
the enable and address pins of ``u_pool_scale`` during a plain job's output pixels, and the
forced scale hides the words it reads, so no port shows it. A check in the testbench's model of
``u_pool_scale`` that fails on a read of words 128 to 175 while a plain job runs would kill it.

Not checked
-----------

The patched RTL was not synthesized here, so the new flop's clock (B3 of the change review) was
checked only in the RTL, where it is ``core_clk`` with no gate. The ECO's insertion check
decides that on the netlist.
