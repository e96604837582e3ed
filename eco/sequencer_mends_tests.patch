diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -587,6 +587,32 @@
     return case
 
 
+# One-column jobs for the phase sweep, the second with two rows and two output beats a pixel.
+# A zero output would look like a lost result, so every output byte must differ from zero.
+def phase():
+    case = Case("phase")
+    for seed, cout, height in [(1401, 1, 1), (1402, 17, 2)]:
+        spec = JobSpec(seed, 1, 1, 1, cout, height, [1], relu=(False, False)).tune()
+        if not np.all(spec.forward()):
+            raise ValueError(f"phase job {seed} has a zero output")
+        case.add(spec.job(), spec)
+    return case
+
+
+# One-strip jobs of height 6 for the pass-2 pixel rate, as (cin, cexp, cout, width). The
+# slower shapes get narrower maps, so that no pass takes more than about 3,000 cycles.
+PIXEL_RATE_SHAPES = [(16, 64, 16, 3), (8, 64, 16, 3), (16, 64, 32, 2), (24, 40, 32, 3), (32, 128, 32, 2),
+                     (16, 16, 16, 16), (16, 16, 32, 8), (16, 32, 32, 3), (16, 48, 32, 3)]
+
+
+def pixel_rate():
+    case = Case("pixel_rate")
+    for number, (cin, cexp, cout, width) in enumerate(PIXEL_RATE_SHAPES):
+        spec = JobSpec(1501 + number, cin, cexp, 16, cout, 6, [width]).tune()
+        case.add(spec.job(), spec)
+    return case
+
+
 # Interrupt cases, from release 1.2
 # Every job is small. The descriptor bits next to irq_on_done differ from it, so that a
 # neighbouring bit taken for it changes irq.
@@ -644,7 +670,8 @@
 
 
 def all_cases():
-    return [workload(), largest(), shapes(), errors(), gate(), loads(), *reset_cases(), stress(), *irq_cases()]
+    return [workload(), largest(), shapes(), errors(), gate(), loads(), *reset_cases(), stress(), phase(),
+            pixel_rate(), *irq_cases()]
 
 
 # Files
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,6 +16,8 @@
 that ``make eco-source`` writes for release 1.2.
 The sign-off command's bench check runs the twelve runs listed in ``design.json`` in
 Verilator, and each must end with ``BENCH PASS``.
+A run may hold a second test, ``+then=NAME``, which starts from its own reset once the first
+has passed, because the sign-off takes no more than twelve runs.
 The thirteenth run, ``reset_known``, is run by the four-state reset check
 (``make -f tools/sim.mk reset-check``) in the four-state simulator.
 
@@ -72,6 +74,15 @@
      - Gate-expand values from -300 to 200, so scales of 0 and 256, and depthwise outputs of
        -128 at scale 256.
      -
+   * - ``+then=pixel_rate``, in the run of ``gate``
+     - Nine one-strip jobs of height 6 (``pixel_rate``), with output always ready and input
+       never idle. They have the seven shapes of the table in the Peipus-SE plan, section
+       Schedule, and 16/32/32 and 16/48/32 from the slot lengths above it.
+     - The bench notes the edge that takes the first beat of every output pixel. From the third
+       output pixel to the last, the mean period must not exceed the pass-2 pixel time,
+       ceil(``cexp``/16) slots of 16 cycles, or of 32 when ``cin`` or ``cout`` is above 16.
+       The first two are left out because they follow the gate. The run prints the mean and
+       the longest interval of each shape.
    * - ``+test=loads``
      - ``LOAD`` packets between the pass-1 strips, between the passes and between the pass-2
        strips, writes to the engine's words of ``u_pool_scale`` that must be dropped, and a
@@ -96,6 +107,13 @@
        beat is still offered, then a new job from the first cycle after the reset.
      - The cut job's output beats are compared up to the reset.
        No input beat may be taken in reset, although one is offered.
+   * - ``+then=phase``, in the run of ``reset_mid``
+     - The two one-column jobs of ``phase``, each sent from a minimum reset until its pass-1
+       ``STRIP`` header has been taken at 16 consecutive edges after the reset, one edge later
+       each time. The sequencer's 16-cycle counter runs from reset, so the header meets every
+       phase of it.
+     - Each attempt must end with its status beat within 4,000 cycles plus 256 for each
+       ``STRIP`` beat, and the edges must cover every value modulo 16.
    * - ``+test=reset_random +seed=1 +seeds=2``
      - From an arbitrary state (part of a job and random beats, no reset) a minimum reset
        with random beats offered, then a job, the same job cut by a reset while an output
@@ -158,8 +176,8 @@
 Control logic            18 of 20    14 (70%)
 =======================  ==========  ===============
 
-The same run covers 98.6% of the RTL's lines (1,244 of 1,262) and 98.4% of its branches
-(604 of 614), against a bar of 90% for each.
+The same run covers 98.6% of the RTL's lines (1,247 of 1,265) and 98.4% of its branches
+(606 of 616), against a bar of 90% for each.
 
 The six survivors change no output at all, in any cycle, so no test at the ports can catch
 them, and the bench does not look inside the block for them.
@@ -189,8 +207,8 @@
        extra edges add zero.
        The edges before the first tap of a slot are overwritten when the first tap loads the
        accumulator.
-   * - 6 (all)
-     - ``rtl/sequencer.sv`` line 289, bit 1 of ``requant_slot`` (``output_pass``) inverted
+   * - 5 (all)
+     - ``rtl/sequencer.sv`` line 298, bit 1 of ``requant_slot`` (``output_pass``) inverted
        at the register output
      - In the netlist that the check mutates, the register's hold path is built from the same
        net, so the inverted bit toggles in every cycle after it is loaded at schedule
diff -ruN a/tb/peipus_se_tb.sv b/tb/peipus_se_tb.sv
--- a/tb/peipus_se_tb.sv
+++ b/tb/peipus_se_tb.sv
@@ -73,6 +73,8 @@
   bit           job_descriptor [0:DEPTH-1];
   byte          model_irq [0:DEPTH-1];
   int           job_wait [0:DEPTH-1];
+  int           input_cycle [0:DEPTH-1];
+  int           output_cycle [0:DEPTH-1];
   int           stimulus_count;
   int           expected_count;
 
@@ -104,6 +106,7 @@
   bit          input_taken_raw;
   bit          compare_data;
   bit          failed;
+  string       fail_note;
   int          status_count;
   int          error_status_count;
   int          done_count;
@@ -117,6 +120,7 @@
   int job_cycle;
   int strip_cycle;
   int result_cycle;
+  int release_cycle;
 
   // driver policies
   bit          offer_tracked;
@@ -133,6 +137,7 @@
   int unsigned random_state;
 
   string test_name;
+  string then_name;
   string case_name;
   string case_folder;
   int    seed;
@@ -141,6 +146,8 @@
   task automatic fail(input string message);
     if (!failed) begin
       failed = 1'b1;
+      if (fail_note != "")
+        $display("%s", fail_note);
       $display("cycle %0d: %s", cycle, message);
       $display("BENCH FAIL");
     end
@@ -396,6 +403,7 @@
           descriptor_taken = 1'b1;
           descriptor_irq = stimulus[stimulus_position][66];
         end
+        input_cycle[stimulus_position] = cycle;
         stimulus_position++;
       end
 
@@ -438,6 +446,7 @@
         end
         if (expected_position == mark_result_index)
           result_cycle = cycle;
+        output_cycle[expected_position] = cycle;
         expected_position++;
       end
 
@@ -477,6 +486,9 @@
       fail($sformatf("watchdog: %0d cycles, input beat %0d of %0d, output beat %0d of %0d", cycle,
                      stimulus_position, stimulus_end, expected_position - expected_base, expected_end - expected_base));
 
+    // the first edge that samples core_rst_n high again
+    if (reset_sampled_low && core_rst_n === 1'b1)
+      release_cycle = cycle;
     reset_sampled_low = core_rst_n !== 1'b1;
   end
 
@@ -950,6 +962,196 @@
     report_counts();
   endtask
 
+  // Phase sweep
+
+  // Each job of the case is sent again and again from a reset, with its first STRIP header held
+  // back one cycle longer each time. The sequencer's 16-cycle phase counter runs freely from
+  // reset, so 16 consecutive edges meet every phase, wherever the counter starts. Edges are
+  // counted from the first one that samples core_rst_n high.
+  task automatic run_phase_sweep(input string name);
+    int stimulus_first;
+    int expected_first;
+    int job_first [$];
+    int strip_header [$];
+    int status_index [$];
+    int header;
+    int first_free;
+    int limit;
+    int started;
+    int taken;
+    bit [15:0] phases;
+
+    append_case(name, stimulus_first, expected_first);
+    header = stimulus_first;
+    for (int i = stimulus_first; i < stimulus_count; i++) begin
+      if (i == header && stimulus[i][3:0] == TYPE_JOB)
+        job_first.push_back(i);
+      if (i == header && stimulus[i][3:0] == TYPE_STRIP && strip_header.size() < job_first.size())
+        strip_header.push_back(i);
+      if (stimulus[i][128])
+        header = i + 1;
+    end
+    job_first.push_back(stimulus_count);
+
+    // each job starts from a reset, so no header waits for a job before it
+    foreach (job_first[job])
+      job_wait[job_first[job]] = 0;
+    for (int i = expected_first; i < expected_count; i++)
+      if (expected_status[i])
+        status_index.push_back(i);
+    if (strip_header.size() != job_first.size() - 1 || status_index.size() != strip_header.size())
+      fail($sformatf("%s: every job needs a STRIP and exactly one status beat", name));
+
+    for (int job = 0; job < strip_header.size(); job++) begin
+      phases = '0;
+      first_free = 0;
+      limit = 4000 + 256 * (job_first[job + 1] - strip_header[job]);
+      cycle_budget = cycle_budget + 32 * limit;
+      for (int attempt = 0; attempt < 32 && phases != '1; attempt++) begin
+        open_windows(job_first[job], job_first[job + 1],
+                     job == 0 ? expected_first : status_index[job - 1] + 1, status_index[job] + 1);
+        stimulus_limit = strip_header[job];
+        apply_reset();
+        started = cycle;
+
+        // JOB and LOAD at once, then the STRIP header from edge first_free + attempt on
+        while (stimulus_position < strip_header[job] || cycle - release_cycle < first_free + attempt)
+          step();
+        if (attempt == 0)
+          first_free = cycle - release_cycle;
+        stimulus_limit = stimulus_end;
+        drive_input();
+
+        taken = -1;
+        while (stimulus_position < stimulus_end || expected_position < expected_end) begin
+          step();
+          if (taken < 0 && stimulus_position > strip_header[job]) begin
+            taken = input_cycle[strip_header[job]] - release_cycle;
+            fail_note = $sformatf("%s job %0d: STRIP header taken at edge %0d after reset (%0d mod 16)",
+                                  name, job, taken, taken % 16);
+          end
+          if (cycle - started > limit)
+            fail($sformatf("%s job %0d: STRIP header offered after edge %0d, no end after %0d cycles, input beat %0d of %0d, output beat %0d of %0d",
+                           name, job, first_free + attempt, limit,
+                           stimulus_position - job_first[job], stimulus_end - job_first[job],
+                           expected_position - expected_base, expected_end - expected_base));
+        end
+        repeat (8) step();
+        fail_note = "";
+        phases[taken % 16] = 1'b1;
+        $display("%s job %0d: STRIP header taken at edge %0d after reset (%0d mod 16), %0d output beats match, status beat at edge %0d",
+                 name, job, taken, taken % 16, expected_end - expected_base, output_cycle[expected_end - 1] - release_cycle);
+      end
+      if (phases != '1)
+        fail($sformatf("%s job %0d: the STRIP header was taken at edges %b mod 16 only", name, job, phases));
+    end
+    settle(64);
+    report_counts();
+  endtask
+
+  // Pixel rate
+
+  // Pass-2 pixel period of one-strip jobs, with output always ready and input never idle.
+  // The period is the mean time between the first beats of consecutive output pixels, from the
+  // third output pixel of the job to its last. The first two are left out because they follow
+  // the gate. The figure is the pixel time of the schedule, G slots of 16 cycles, or 32 when
+  // cin or cout is above 16.
+  task automatic run_pixel_rate();
+    int stimulus_first;
+    int expected_first;
+    int header;
+    int job;
+    int output_first;
+    int beats;
+    int pixels;
+    int pixel_cycles;
+    int span;
+    int longest;
+    int slow;
+    string verdict;
+    logic [127:0] descriptor [$];
+
+    append_case("pixel_rate", stimulus_first, expected_first);
+    header = stimulus_first;
+    for (int i = stimulus_first; i < stimulus_count; i++) begin
+      if (i == header && stimulus[i][3:0] == TYPE_JOB)
+        descriptor.push_back(stimulus[i + 1][127:0]);
+      if (stimulus[i][128])
+        header = i + 1;
+    end
+    open_windows(stimulus_first, stimulus_count, expected_first, expected_count);
+    add_budget(stimulus_count - stimulus_first, expected_count - expected_first, 1);
+    apply_reset();
+    wait_case_end();
+    settle(64);
+    report_counts();
+
+    job = 0;
+    slow = 0;
+    output_first = expected_first;
+    for (int i = expected_first; i < expected_count; i++) begin
+      if (!expected_status[i])
+        continue;
+      if (job >= descriptor.size())
+        fail("pixel_rate: more status beats than jobs");
+      beats = (int'(descriptor[job][21:16]) + 15) / 16;
+      pixels = (i - output_first) / beats;
+      pixel_cycles = (int'(descriptor[job][15:8]) + 15) / 16
+                     * (descriptor[job][5:0] > 16 || descriptor[job][21:16] > 16 ? 32 : 16);
+      if (pixels < 4)
+        fail($sformatf("pixel_rate job %0d: %0d output pixels are too few to measure", job, pixels));
+      span = output_cycle[output_first + (pixels - 1) * beats] - output_cycle[output_first + 2 * beats];
+      longest = 0;
+      for (int pixel = 3; pixel < pixels; pixel++)
+        longest = max_int(longest, output_cycle[output_first + pixel * beats]
+                                   - output_cycle[output_first + (pixel - 1) * beats]);
+      verdict = "";
+      if (span > pixel_cycles * (pixels - 3)) begin
+        verdict = ", too slow";
+        slow++;
+      end
+      $display("pixel_rate %0d/%0d/%0d: output pixels 2 to %0d in %0d cycles, %0.2f a pixel (longest %0d), plan %0d%s",
+               descriptor[job][5:0], descriptor[job][15:8], descriptor[job][21:16], pixels - 1, span,
+               real'(span) / (pixels - 3), longest, pixel_cycles, verdict);
+      output_first = i + 1;
+      job++;
+    end
+    if (slow > 0)
+      fail($sformatf("pixel_rate: %0d of %0d shapes slower than the schedule's pixel time", slow, job));
+  endtask
+
+  function automatic int max_int(input int a, input int b);
+    return a > b ? a : b;
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "largest", "shapes", "gate", "loads", "errors": run_case(name);
+      "stress": begin
+        traffic_bursts = 1'b1;
+        clear_random = 1'b1;
+        run_case(case_name);
+      end
+      "reset_mid": run_reset_mid();
+      "reset_random": begin
+        run_reset_random();
+        for (int pass = 1; pass < seeds; pass++) begin
+          start_state();
+          seed++;
+          seed_random();
+          $display("test %s, seed %0d", name, seed);
+          run_reset_random();
+        end
+      end
+      "reset_known": run_reset_known();
+      "phase": run_phase_sweep("phase");
+      "pixel_rate": run_pixel_rate();
+      "irq": run_irq();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // Monitor and driver state as at time zero. A run that repeats a test calls this again,
   // so that each pass starts with the bench unjudged until its first reset, as a new run does.
   task automatic start_state();
@@ -1002,6 +1204,7 @@
   // sequence
   initial begin
     failed = 1'b0;
+    fail_note = "";
     cycle = 0;
     cycle_budget = 0;
     irq_set_count = 0;
@@ -1013,6 +1216,7 @@
     job_cycle = 0;
     strip_cycle = 0;
     result_cycle = 0;
+    release_cycle = 0;
     stimulus_count = 0;
     expected_count = 0;
     start_state();
@@ -1029,30 +1233,14 @@
     void'($value$plusargs("cases=%s", case_folder));
     seed_random();
     $display("test %s, seed %0d", test_name, seed);
+    run_test(test_name);
 
-    case (test_name)
-      "workload": run_workload();
-      "largest", "shapes", "gate", "loads", "errors": run_case(test_name);
-      "stress": begin
-        traffic_bursts = 1'b1;
-        clear_random = 1'b1;
-        run_case(case_name);
-      end
-      "reset_mid": run_reset_mid();
-      "reset_random": begin
-        run_reset_random();
-        for (int pass = 1; pass < seeds; pass++) begin
-          start_state();
-          seed++;
-          seed_random();
-          $display("test %s, seed %0d", test_name, seed);
-          run_reset_random();
-        end
-      end
-      "reset_known": run_reset_known();
-      "irq": run_irq();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    // A second test in the same run, from its own reset, once the first has passed
+    if (!failed && $value$plusargs("then=%s", then_name)) begin
+      start_state();
+      $display("test %s, seed %0d", then_name, seed);
+      run_test(then_name);
+    end
 
     if (!failed) begin
       $display("BENCH PASS");
