diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,6 +21,11 @@
 The thirteenth run, ``reset_known``, is run by the four-state reset check
 (``make -f tools/sim.mk reset-check``) in the four-state simulator.
 
+Release 1.6 adds six runs of plain jobs (descriptor bit 71), which read the ``plain_*``
+cases and need the RTL of ``eco/gate_bypass.patch``, and ``plain_all``, which makes the six
+in one run. Release 1.6's design description runs ``plain_all`` after the interrupt test in
+one run (``+test=irq +then=plain_all``).
+
 Checks in every run
 -------------------
 
@@ -134,6 +139,40 @@
        While a status beat is held, the next ``JOB`` header is offered and ``s_axis_tready``
        must stay low.
        ``irq`` must be low again before the second job's status beat of the back-to-back step.
+   * - ``+test=plain_block``
+     - The workload shape as a plain job (``plain_workload``) in one strip, with output
+       always ready and input never idle.
+     - Prints ``FIGURE plain_block_cycles`` and ``FIGURE lanes``. The window is that of
+       ``block_cycles``, from the edge that takes the first ``STRIP`` header beat to the edge
+       that takes the last result beat.
+   * - ``+test=plain_limits``
+     - Five plain jobs: the largest shape in one and in two strips, heights 1 and 2, channel
+       counts that are not multiples of 16, every ReLU setting, ``cr`` 0 and above 32, and
+       depthwise outputs of -128 that the scale of 256 must pass unchanged.
+     -
+   * - ``+test=plain_modes``
+     - Fourteen SE and plain jobs back to back with no reset: plain after SE and SE after
+       plain, strips with the pass bit at 0 in a plain job, ``LOAD`` between the strips of a
+       plain job, ``JOB`` while a plain job expects a strip, a plain strip cut short followed
+       by an SE job, and Rproj words written by an aborted job.
+     - Every ``JOB`` header after the first, an order-error ``JOB`` included, is not taken
+       before the status beats of all jobs before it. The same holds in ``plain_limits``.
+   * - ``+test=plain_stress +seed=4``
+     - The ``plain_modes`` case under the traffic of ``stress``.
+     - As for ``plain_modes``.
+   * - ``+test=plain_reset``
+     - A plain job cut by a minimum reset inside its strip, twice, followed once by a plain
+       job and once by an SE job from the first cycle after the reset. Then the steps of
+       ``reset_random`` on a small plain job.
+     - As for ``reset_mid`` and ``reset_random``.
+   * - ``+test=plain_phase``
+     - The sweep of ``+then=phase`` on the two jobs of ``plain_phase``, which are those of
+       ``phase`` as plain jobs. Their only ``STRIP`` header is the one held back.
+     - As for ``+then=phase``.
+   * - ``+test=plain_all +seed=4``
+     - The six plain runs above one after the other in one run, each from its own reset,
+       for a design description that has no room for six runs.
+     - As for each of them.
    * - ``+test=reset_known``
      - Registers that start unknown, a minimum reset, 32 idle cycles and a small job.
        Run only by the four-state reset check.
diff -ruN a/tb/peipus_se_tb.sv b/tb/peipus_se_tb.sv
--- a/tb/peipus_se_tb.sv
+++ b/tb/peipus_se_tb.sv
@@ -648,7 +648,7 @@
 
   // Job A is cut by a minimum reset in mid pass-2 STRIP while results are coming out,
   // then job B is offered in the first cycle after the reset.
-  task automatic run_reset_mid();
+  task automatic run_reset_mid(input string a_name, input string b_name);
     int a_stimulus_first;
     int a_expected_first;
     int b_stimulus_first;
@@ -658,21 +658,21 @@
     int received;
     bit trigger;
 
-    append_case("reset_a", a_stimulus_first, a_expected_first);
-    append_case("reset_b", b_stimulus_first, b_expected_first);
+    append_case(a_name, a_stimulus_first, a_expected_first);
+    append_case(b_name, b_stimulus_first, b_expected_first);
     open_windows(a_stimulus_first, b_stimulus_first, a_expected_first, b_expected_first);
     add_budget(stimulus_count, expected_count, 2);
 
     // Never send A's last beat, so that A stays inside its last pass-2 STRIP.
     stimulus_limit = b_stimulus_first - 1;
     if (!pass2_body[stimulus_limit])
-      fail("reset_a does not end with a pass-2 STRIP");
+      fail($sformatf("%s does not end with a pass-2 STRIP", a_name));
     a_results = 0;
     for (int i = a_expected_first; i < b_expected_first; i++)
       if (!expected_status[i])
         a_results++;
     if (a_results < 2)
-      fail("reset_a has too few result beats");
+      fail($sformatf("%s has too few result beats", a_name));
 
     apply_reset();
     held_since = -1;
@@ -717,7 +717,7 @@
 
   // From an arbitrary state a minimum reset, job B, then B again cut by a reset while an
   // output beat waits on a low m_axis_tready, then B once more.
-  task automatic run_reset_random();
+  task automatic run_reset_random(input string name);
     int stimulus_first [3];
     int expected_first [3];
     int warmup;
@@ -726,14 +726,14 @@
     int stalled_cycles;
 
     for (int copy = 0; copy < 3; copy++)
-      append_case("reset_b", stimulus_first[copy], expected_first[copy]);
+      append_case(name, stimulus_first[copy], expected_first[copy]);
     add_budget(stimulus_count, expected_count, 4);
 
     // arbitrary start: part of B and random beats, no reset yet
     input_hold = 1'b1;
     ready_hold = 1'b1;
     warmup = 20 + next_random() % (8 * (stimulus_first[1] - stimulus_first[0]) + 200);
-    raw_position = 0;
+    raw_position = stimulus_first[0];
     for (int i = 0; i < warmup; i++) begin
       @(negedge core_clk);
       if (input_taken_raw)
@@ -1124,6 +1124,91 @@
     return a > b ? a : b;
   endfunction
 
+  // Plain blocks
+
+  // Plain block cycles are counted as block cycles are, from the edge that takes the first
+  // STRIP header beat, which has the pass bit at 1 in a plain job.
+  task automatic run_plain_block();
+    int stimulus_first;
+    int expected_first;
+    int header;
+    append_case("plain_workload", stimulus_first, expected_first);
+    if (!job_descriptor[stimulus_first + 1] || !stimulus[stimulus_first + 1][71])
+      fail("plain_workload does not start with a plain JOB");
+    header = stimulus_first;
+    for (int i = stimulus_first; i < stimulus_count; i++) begin
+      if (i == header && mark_strip_index < 0 && stimulus[i][3:0] == TYPE_STRIP)
+        mark_strip_index = i;
+      if (stimulus[i][128])
+        header = i + 1;
+    end
+    for (int i = expected_first; i < expected_count; i++)
+      if (!expected_status[i])
+        mark_result_index = i;
+    if (mark_strip_index < 0 || mark_result_index < 0)
+      fail("plain_workload: no STRIP header or result beat");
+    $display("plain_block: first STRIP header beat %0d, last result beat %0d", mark_strip_index, mark_result_index);
+    open_windows(stimulus_first, stimulus_count, expected_first, expected_count);
+    add_budget(stimulus_count, expected_count, 1);
+    apply_reset();
+    wait_case_end();
+    settle(64);
+    report_counts();
+    $display("FIGURE plain_block_cycles %0d", result_cycle - strip_cycle + 1);
+    $display("FIGURE lanes 16");
+  endtask
+
+  // Plain and SE jobs back to back. Every JOB header after the first, an order-error JOB
+  // included, must wait until the status beats of all jobs before it have been taken.
+  task automatic run_plain_case(input string name);
+    int stimulus_first;
+    int expected_first;
+    int jobs;
+    append_case(name, stimulus_first, expected_first);
+    jobs = 0;
+    for (int i = stimulus_first; i < stimulus_count; i++)
+      if (job_descriptor[i]) begin
+        if (job_wait[i - 1] < jobs)
+          job_wait[i - 1] = jobs;
+        jobs++;
+      end
+    if (status_beat(expected_first, expected_count, jobs - 1) < 0 || status_beat(expected_first, expected_count, jobs) >= 0)
+      fail($sformatf("%s: the case does not have one status beat for each of its %0d jobs", name, jobs));
+    open_windows(stimulus_first, stimulus_count, expected_first, expected_count);
+    add_budget(stimulus_count, expected_count, traffic_bursts ? 4 : 1);
+    apply_reset();
+    wait_case_end();
+    settle(64);
+    report_counts();
+  endtask
+
+  // every plain test, each from its own reset
+  task automatic run_plain_all();
+    run_plain_block();
+    start_state();
+    run_plain_case("plain_limits");
+    start_state();
+    run_plain_case("plain_modes");
+    start_state();
+    traffic_bursts = 1'b1;
+    clear_random = 1'b1;
+    run_plain_case("plain_modes");
+    start_state();
+    run_plain_reset();
+    start_state();
+    run_phase_sweep("plain_phase");
+  endtask
+
+  // A plain job cut by a reset, then a plain and an SE job in the first cycle after it, and
+  // the random reset test on a plain job.
+  task automatic run_plain_reset();
+    run_reset_mid("plain_reset_a", "plain_reset_b");
+    start_state();
+    run_reset_mid("plain_reset_a", "reset_b");
+    start_state();
+    run_reset_random("plain_reset_b");
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
@@ -1133,21 +1218,31 @@
         clear_random = 1'b1;
         run_case(case_name);
       end
-      "reset_mid": run_reset_mid();
+      "reset_mid": run_reset_mid("reset_a", "reset_b");
       "reset_random": begin
-        run_reset_random();
+        run_reset_random("reset_b");
         for (int pass = 1; pass < seeds; pass++) begin
           start_state();
           seed++;
           seed_random();
           $display("test %s, seed %0d", name, seed);
-          run_reset_random();
+          run_reset_random("reset_b");
         end
       end
       "reset_known": run_reset_known();
       "phase": run_phase_sweep("phase");
       "pixel_rate": run_pixel_rate();
       "irq": run_irq();
+      "plain_block": run_plain_block();
+      "plain_limits", "plain_modes": run_plain_case(name);
+      "plain_stress": begin
+        traffic_bursts = 1'b1;
+        clear_random = 1'b1;
+        run_plain_case("plain_modes");
+      end
+      "plain_reset": run_plain_reset();
+      "plain_phase": run_phase_sweep("plain_phase");
+      "plain_all": run_plain_all();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
