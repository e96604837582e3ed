diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -25,7 +25,7 @@
     descriptor = (spec.cin | spec.cexp << 8 | spec.cout << 16 | spec.cr << 24
                   | spec.height << 32 | len(spec.strips) << 48
                   | int(spec.relu_expansion) << 64 | int(spec.relu_depthwise) << 65
-                  | int(spec.irq_on_done) << 66
+                  | int(spec.irq_on_done) << 66 | int(spec.gate_bypass) << 71
                   | spec.pool_shift << 72 | spec.pool_multiplier << 80)
     return [(header(pm.TYPE_JOB, 1, spec.header_noise), 0), (descriptor | spec.descriptor_noise, 1)]
 
@@ -52,8 +52,10 @@
 
 
 # Bits that a JOB header and descriptor ignore
+# Bit 71 (gate_bypass) left the descriptor's mask in release 1.6. The draws are masked
+# after they are made, and no case had the bit set, so every earlier case stays as it was.
 JOB_HEADER_IGNORED = ((1 << 32) - 1) & ~0xF | (((1 << 64) - 1) << 64)
-JOB_DESCRIPTOR_IGNORED = (0x3 << 6 | 0x3 << 22 | 0x3 << 30 | 0xFF << 56 | 0x1F << 67
+JOB_DESCRIPTOR_IGNORED = (0x3 << 6 | 0x3 << 22 | 0x3 << 30 | 0xFF << 56 | 0xF << 67
                           | 0x7 << 77 | ((1 << 32) - 1) << 96)
 
 
@@ -114,6 +116,7 @@
         self.height = height
         self.relu_expansion, self.relu_depthwise = relu
         self.irq_on_done = False
+        self.gate_bypass = False
         self.corners = corners
         self.header_noise = 0
         self.descriptor_noise = 0
@@ -193,6 +196,9 @@
         self.record_depthwise = self.pick("depthwise", acc)
         depthwise = self.activate(acc, self.record_depthwise, self.relu_depthwise)
 
+        if self.gate_bypass:
+            return self.tune_projection(depthwise, 256)
+
         pooled = pm.wrap32(depthwise.sum(axis=(0, 1)))
         if self.pool_fixed is None:
             peak = max(float(np.abs(pooled).max()), 1.0)
@@ -208,7 +214,9 @@
         acc = self.gate_expand @ reduced
         self.record_gate = self.pick("gate expand", acc[None, :], target=120.0, shared=True)
         scales = np.clip(pm.requant(acc, *self.record_gate), -128, 128) + 128
+        return self.tune_projection(depthwise, scales)
 
+    def tune_projection(self, depthwise, scales):
         acc = pm.scale_operand(depthwise, scales) @ self.projection.T
         self.record_projection = self.pick("projection", acc)
         return self
@@ -222,6 +230,9 @@
         """Outputs over the whole map, computed from the arrays and not from memory words."""
         expanded = self.activate(self.inputs @ self.expansion.T, self.record_expansion, self.relu_expansion)
         depthwise = self.activate(depthwise_acc(expanded, self.taps), self.record_depthwise, self.relu_depthwise)
+        if self.gate_bypass:
+            acc = depthwise @ self.projection.T
+            return pm.sat8(pm.requant(acc, *self.record_projection))
         pooled = pm.wrap32(depthwise.sum(axis=(0, 1)))
         mean = pm.sat8(pm.requant(pooled, self.pool_multiplier, self.pool_shift))
         reduced = np.maximum(pm.sat8(pm.requant(self.reduce @ mean, *self.record_reduce)), 0)
@@ -282,21 +293,30 @@
         """Memory, first address and words of every region that this job reads."""
         taps = [self.weight_words(self.taps[:, tap:tap + 1], 1) for tap in range(9)]
         tap_words = [taps[tap][group] for group in range(pm.groups(self.cexp)) for tap in range(9)]
-        return {
+        # A plain job reads no gate memory and no gate record. The order of the calls
+        # below is that of the noise draws, so it stays as it is.
+        gate = not self.gate_bypass
+        images = {
             "expansion": (pm.MEMORY_EXPANSION, 0, self.weight_words(self.expansion, self.cin)),
             "taps": (pm.MEMORY_DEPTHWISE, 0, tap_words),
             "expansion records": (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_EXPANSION_RECORDS,
                                   self.record_words(self.record_expansion)),
             "depthwise records": (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_DEPTHWISE_RECORDS,
                                   self.record_words(self.record_depthwise)),
-            "gate records": (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_GATE_RECORDS, self.record_words(self.record_gate)),
-            "projection": (pm.MEMORY_PROJECTION, 0, self.weight_words(self.projection, self.cexp)),
-            "reduce": (pm.MEMORY_REDUCE, 0, self.weight_words(self.reduce, self.cexp)),
-            "gate expand": (pm.MEMORY_GATE_EXPAND, 0, self.weight_words(self.gate_expand, self.cr)),
-            "projection records": (pm.MEMORY_POOL_SCALE, pm.POOL_PROJECTION_RECORDS,
-                                   self.pool_words(self.record_projection)),
-            "reduce records": (pm.MEMORY_POOL_SCALE, pm.POOL_REDUCE_RECORDS, self.pool_words(self.record_reduce)),
         }
+        if gate:
+            images["gate records"] = (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_GATE_RECORDS,
+                                      self.record_words(self.record_gate))
+        images["projection"] = (pm.MEMORY_PROJECTION, 0, self.weight_words(self.projection, self.cexp))
+        if gate:
+            images["reduce"] = (pm.MEMORY_REDUCE, 0, self.weight_words(self.reduce, self.cexp))
+            images["gate expand"] = (pm.MEMORY_GATE_EXPAND, 0, self.weight_words(self.gate_expand, self.cr))
+        images["projection records"] = (pm.MEMORY_POOL_SCALE, pm.POOL_PROJECTION_RECORDS,
+                                        self.pool_words(self.record_projection))
+        if gate:
+            images["reduce records"] = (pm.MEMORY_POOL_SCALE, pm.POOL_REDUCE_RECORDS,
+                                        self.pool_words(self.record_reduce))
+        return images
 
     def loads(self, names=None):
         beats = []
@@ -307,7 +327,7 @@
 
     def passes(self):
         beats = []
-        for strip_pass in range(2):
+        for strip_pass in [1] if self.gate_bypass else [0, 1]:
             for index in range(len(self.strips)):
                 beats += strip_packet(self, strip_pass, index)
         return beats
@@ -669,9 +689,148 @@
     return [on, off, errors, pair, order]
 
 
+# Plain blocks, from release 1.6
+# cr, pool_shift and pool_multiplier of a plain job carry values that an SE job would
+# reject or use, because the block must ignore them.
+def plain_job(seed, cin, cexp, cout, height, outputs, relu=(True, True), corners=True, cr=0, tune=True):
+    spec = JobSpec(seed, cin, cexp, cr, cout, height, outputs, relu=relu, corners=corners)
+    spec.gate_bypass = True
+    spec.pool_multiplier = int(spec.rng.integers(0, 1 << 16))
+    spec.pool_shift = int(spec.rng.integers(0, 32))
+    return spec.tune() if tune else spec
+
+
+def saturate_depthwise(spec, channels):
+    """Depthwise outputs of these channels reach -128, with projection weights of full size."""
+    for channel in channels:
+        spec.fixed[("depthwise", channel)] = lambda acc: fit(1000 / max(float(np.abs(acc).max()), 1.0), "fine")
+    spec.projection[:, channels] = np.where(spec.projection[:, channels] >= 0, 127, -127)
+
+
+def plain_workload():
+    case = Case("plain_workload")
+    spec = plain_job(1001, 16, 64, 16, 14, [14], corners=False)
+    spec.pool_multiplier, spec.pool_shift = 0, 0
+    case.add(job_packet(spec) + spec.loads())
+    case.meta["first_strip_beat"] = len(case.beats)
+    case.add(spec.passes(), spec)
+    return case
+
+
+def plain_limits():
+    case = Case("plain_limits")
+
+    spec = plain_job(1101, 32, 128, 32, 3, [15, 15])
+    case.add(spec.job(), spec)
+
+    spec = plain_job(1102, 32, 128, 32, 1, [16], relu=(False, False), cr=63)
+    spec.descriptor_noise = ignored_bits(spec.rng, JOB_DESCRIPTOR_IGNORED)
+    case.add(spec.job(), spec)
+
+    spec = plain_job(1103, 20, 40, 20, 2, [5, 1, 4], relu=(True, False), cr=5)
+    case.add(spec.job(), spec)
+
+    spec = plain_job(1104, 7, 24, 3, 1, [1, 1, 1, 1], relu=(False, True))
+    case.add(spec.job(), spec)
+
+    spec = plain_job(1105, 12, 100, 17, 3, [9], relu=(False, False), cr=40, tune=False)
+    saturate_depthwise(spec, [0, 1, 2, 17, 50, 99])
+    case.add(spec.tune().job(), spec)
+    return case
+
+
+def plain_modes():
+    case = Case("plain_modes")
+
+    # SE job, then a plain job with the same channels, then an SE job
+    spec = small_job(1201)
+    case.add(spec.job(), spec)
+    spec = plain_job(1202, 8, 16, 8, 2, [4], relu=(True, False))
+    spec.irq_on_done = True
+    case.add(spec.job(), spec)
+    spec = small_job(1203)
+    case.add(spec.job(), spec)
+
+    # Pass-0 strip as a plain job's first strip; its pass-1 strip is then discarded
+    spec = plain_job(1204, 8, 16, 8, 2, [4])
+    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip_packet(spec, 1, 0))
+
+    # LOAD between the strips: expansion and projection weights and Rproj act on strip 1 only
+    spec = plain_job(1205, 16, 32, 24, 3, [4, 3], relu=(True, False))
+    spec.irq_on_done = True
+    images = spec.images()
+    beats = job_packet(spec) + spec.loads() + strip_packet(spec, 1, 0)
+    beats += load_packet(*images["expansion"][:2], spec.weight_words(-spec.expansion.clip(-127, 127), spec.cin))
+    beats += load_packet(*images["projection"][:2],
+                         spec.weight_words(spec.rng.integers(-128, 128, spec.projection.shape), spec.cexp))
+    beats += load_packet(*images["projection records"][:2], spec.pool_words(scaled(spec.record_projection, 1)))
+    case.add(beats + strip_packet(spec, 1, 1))
+
+    # Pass-0 strip where a plain job's second strip is expected
+    spec = plain_job(1206, 8, 16, 8, 2, [3, 3])
+    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 1, 0) + strip_packet(spec, 0, 1))
+
+    # JOB while a plain job expects its second strip, and a plain JOB after an SE job's pass 1
+    spec = plain_job(1207, 8, 16, 8, 2, [3, 3])
+    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 1, 0))
+    spec = JobSpec(1208, 8, 16, 4, 8, 2, [3, 3], corners=True).tune()
+    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip_packet(spec, 0, 1))
+    spec = plain_job(1209, 8, 16, 8, 2, [4], relu=(False, True))
+    case.add(spec.job(), spec)
+
+    # Plain strip cut in mid-pixel, then an SE job
+    spec = plain_job(1210, 20, 32, 20, 4, [6])
+    strip = strip_packet(spec, 1, 0)
+    cut = len(strip) // 2 + 1
+    case.add(job_packet(spec) + spec.loads() + strip[:cut] + [(strip[cut][0], 1)])
+    spec = small_job(1211)
+    case.add(spec.job(), spec)
+
+    # Rproj words written by an aborted job's short LOAD, then a plain job that loads nothing
+    spec = plain_job(1212, 8, 16, 8, 2, [4])
+    case.add(spec.job(), spec)
+    other = small_job(1213)
+    records = spec.pool_words(scaled(spec.record_projection, -1))
+    short_load = load_packet(pm.MEMORY_POOL_SCALE, pm.POOL_PROJECTION_RECORDS, records)[:4]
+    short_load[-1] = (short_load[-1][0], 1)
+    case.add(job_packet(other) + short_load)
+    spec.new_input(1214)
+    case.add(job_packet(spec) + spec.passes())
+    return case
+
+
+def plain_reset_cases():
+    first = Case("plain_reset_a")
+    spec = plain_job(1301, 8, 32, 16, 10, [12])
+    first.add(job_packet(spec) + spec.loads())
+    first.meta["strip_beat"] = len(first.beats)
+    first.meta["strip_beats"] = 1 + 10 * 12
+    first.add(spec.passes(), spec)
+
+    second = Case("plain_reset_b")
+    spec = plain_job(1302, 16, 32, 16, 3, [5])
+    second.add(spec.job(), spec)
+    return [first, second]
+
+
+# The jobs of the phase sweep as plain jobs, with cr 0
+def plain_phase():
+    case = Case("plain_phase")
+    for seed, cout, height in [(1601, 1, 1), (1602, 17, 2)]:
+        spec = plain_job(seed, 1, 1, cout, height, [1], relu=(False, False), corners=False)
+        if not np.all(spec.forward()):
+            raise ValueError(f"plain phase job {seed} has a zero output")
+        case.add(spec.job(), spec)
+    return case
+
+
+def plain_cases():
+    return [plain_workload(), plain_limits(), plain_modes(), *plain_reset_cases(), plain_phase()]
+
+
 def all_cases():
     return [workload(), largest(), shapes(), errors(), gate(), loads(), *reset_cases(), stress(), phase(),
-            pixel_rate(), *irq_cases()]
+            pixel_rate(), *irq_cases(), *plain_cases()]
 
 
 # Files
diff -ruN a/model/peipus_model.py b/model/peipus_model.py
--- a/model/peipus_model.py
+++ b/model/peipus_model.py
@@ -187,6 +187,7 @@
         self.relu_expansion = bool((descriptor >> 64) & 1)
         self.relu_depthwise = bool((descriptor >> 65) & 1)
         self.irq_on_done = bool((descriptor >> 66) & 1)
+        self.gate_bypass = bool((descriptor >> 71) & 1)
         self.pool_shift = (descriptor >> 72) & 0x1F
         self.pool_multiplier = (descriptor >> 80) & 0xFFFF
         self.next_pass = 0
@@ -194,9 +195,15 @@
         self.pooled = np.zeros(self.cexp, dtype=np.int64)
         self.scales = None
 
+        # A plain job runs its strips as pass 2 with every scale at 256
+        if self.gate_bypass:
+            self.next_pass = 1
+            self.scales = np.full(self.cexp, 256, dtype=np.int64)
+
     def valid(self):
+        cr_valid = self.gate_bypass or 1 <= self.cr <= 32
         return (1 <= self.cin <= 32 and 1 <= self.cexp <= 128 and 1 <= self.cout <= 32
-                and 1 <= self.cr <= 32 and self.height >= 1 and self.strips >= 1)
+                and cr_valid and self.height >= 1 and self.strips >= 1)
 
     @property
     def pixel_beats(self):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -166,6 +166,151 @@
         self.assertFalse(beats[1][0] >> 66 & 1)
 
 
+class PlainJobs(unittest.TestCase):
+    @classmethod
+    def setUpClass(cls):
+        cls.cases = {case.name: case for case in make_cases.plain_cases()}
+
+    @staticmethod
+    def one_pixel_plain(cr=0):
+        """The one-pixel job of Packets as a plain job, with its pass-1 STRIP only."""
+        beats = Packets().one_pixel_job()
+        descriptor = beats[1][0] & ~(0x3F << 24 | 0x1F << 72 | 0xFFFF << 80)
+        beats[1] = (descriptor | cr << 24 | 31 << 72 | 0xFFFF << 80 | 1 << 71, 1)
+        return beats[:-4] + beats[-2:]
+
+    @staticmethod
+    def packets(beats):
+        packets = []
+        for tdata, tlast in beats:
+            if not packets or packets[-1][-1][1]:
+                packets.append([])
+            packets[-1].append((tdata, tlast))
+        return packets
+
+    @staticmethod
+    def statuses(output):
+        return [tdata & 0xFF for tdata, tlast in output if tdata >> 120 == pm.STATUS_TAG and tlast]
+
+    def test_one_pixel_by_hand(self):
+        # x = 30, d = 30, the scale is 256 so p = 30, y = (-5 * 30 + 2) >> 2 = -37
+        self.assertEqual(pm.run(self.one_pixel_plain()), [(0xDB, 1), (STATUS_OK, 1)])
+
+    def test_cr_ignored(self):
+        for cr in (0, 33, 63):
+            with self.subTest(cr=cr):
+                self.assertEqual(pm.run(self.one_pixel_plain(cr)), [(0xDB, 1), (STATUS_OK, 1)])
+        beats = self.one_pixel_plain()
+        beats[1] = (beats[1][0] & ~(1 << 71), 1)
+        self.assertEqual(pm.run(beats), [status(pm.ERROR_BAD_JOB)])
+
+    def test_pass_0_strip_is_order_error(self):
+        beats = self.one_pixel_plain()
+        beats[-2] = (beats[-2][0] & ~(1 << 8), 0)
+        self.assertEqual(pm.run(beats), [status(pm.ERROR_ORDER)])
+        self.assertEqual(pm.run(beats + self.one_pixel_plain()),
+                         [status(pm.ERROR_ORDER), (0xDB, 1), (STATUS_OK, 1)])
+
+    def test_scale_256_is_depthwise_output(self):
+        depthwise = np.arange(-128, 128)
+        self.assertTrue(np.array_equal(pm.scale_operand(depthwise, 256), depthwise))
+        self.assertNotEqual(pm.scale_operand(-128, 255), -128)
+
+    def test_forced_scale_matters(self):
+        class CappedScale(pm.PeipusModel):
+            def _project(self, depthwise):
+                self.job.scales = np.minimum(self.job.scales, 255)
+                super()._project(depthwise)
+
+        beats = self.cases["plain_limits"].beats
+        self.assertNotEqual(CappedScale().run(beats), pm.run(beats))
+
+    def test_gate_memories_unused(self):
+        case = self.cases["plain_reset_b"]
+        spec = case.checked[0]
+        noise = [spec.noise_word() for _ in range(256)]
+        loads = (make_cases.load_packet(pm.MEMORY_REDUCE, 0, noise)
+                 + make_cases.load_packet(pm.MEMORY_GATE_EXPAND, 0, noise)
+                 + make_cases.load_packet(pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_GATE_RECORDS, noise[:24])
+                 + make_cases.load_packet(pm.MEMORY_POOL_SCALE, 0, noise[:176])
+                 + make_cases.load_packet(pm.MEMORY_POOL_SCALE, pm.POOL_REDUCE_RECORDS, noise[:32]))
+        beats = case.beats[:2] + loads + case.beats[2:]
+        self.assertEqual(pm.run(beats), pm.run(case.beats))
+
+    def test_jobs_start_afresh(self):
+        # Each job of the first three in plain_modes loads all that it reads.
+        packets = self.packets(self.cases["plain_modes"].beats)
+        jobs = [number for number, packet in enumerate(packets) if packet[0][0] & 0xF == pm.TYPE_JOB]
+        first, second, third = ([beat for packet in packets[start:end] for beat in packet]
+                                for start, end in zip(jobs[:3], jobs[1:4]))
+        self.assertTrue(first[1][0] >> 71 & 1 == 0 and second[1][0] >> 71 & 1 == 1 and third[1][0] >> 71 & 1 == 0)
+        self.assertEqual(pm.run(first + second)[-9:], pm.run(second))
+        self.assertEqual(pm.run(second + third)[-9:], pm.run(third))
+
+        # With the SE job's scales the plain job would differ
+        class StaleScales(pm.PeipusModel):
+            def _project(self, depthwise):
+                if self.job.gate_bypass and self.last_scales is not None:
+                    self.job.scales = self.last_scales
+                super()._project(depthwise)
+                self.last_scales = self.job.scales
+
+        stale = StaleScales()
+        stale.last_scales = None
+        self.assertNotEqual(stale.run(first + second), pm.run(first + second))
+
+    def test_mode_statuses(self):
+        order = pm.ERROR_ANY | pm.ERROR_ORDER
+        short = pm.ERROR_ANY | pm.ERROR_SHORT
+        output = pm.run(self.cases["plain_modes"].beats)
+        self.assertEqual(self.statuses(output), [0, 0, 0, order, 0, order, order, order, 0, short, 0, 0, short, 0])
+
+    def test_load_between_strips_matters(self):
+        packets = self.packets(self.cases["plain_modes"].beats)
+        strips = [number for number, packet in enumerate(packets)
+                  if packet[0][0] & 0xF == pm.TYPE_STRIP and packet[0][0] >> 16 & 0xFF == 1
+                  and packets[number - 1][0][0] & 0xF == pm.TYPE_LOAD]
+        self.assertEqual(len(strips), 1)
+        without = [beat for number, packet in enumerate(packets)
+                   if number not in range(strips[0] - 3, strips[0]) for beat in packet]
+        changed = pm.run(self.cases["plain_modes"].beats)
+        unchanged = pm.run(without)
+        self.assertEqual(len(changed), len(unchanged))
+        differ = [number for number, (a, b) in enumerate(zip(changed, unchanged)) if a != b]
+        self.assertTrue(differ)
+
+        # Only the strip after the LOAD packets differs
+        first_differ = differ[0]
+        packet_start = max(number + 1 for number, (tdata, tlast) in enumerate(changed[:first_differ]) if tlast)
+        self.assertEqual(changed[packet_start - 1][1], 1)
+        self.assertTrue(all(number < packet_start + 18 for number in differ))
+
+    def test_short_rproj_load_reaches_next_job(self):
+        beats = self.cases["plain_modes"].beats
+        packets = self.packets(beats)
+        short = [number for number, packet in enumerate(packets)
+                 if packet[0][0] & 0xF == pm.TYPE_LOAD and len(packet) - 1 < packet[0][0] >> 32]
+        self.assertEqual(len(short), 1)
+        without = [beat for number, packet in enumerate(packets) if number != short[0] for beat in packet]
+        self.assertNotEqual(pm.run(beats)[-9:], pm.run(without)[-9:])
+
+    def test_reset_in_plain_job(self):
+        first = self.cases["plain_reset_a"]
+        cut = first.meta["strip_beat"] + first.meta["strip_beats"] // 2
+        model = pm.PeipusModel()
+        partial = []
+        for tdata, tlast in first.beats[:cut]:
+            partial += model.push(tdata, tlast)
+        self.assertEqual(partial, pm.run(first.beats)[:len(partial)])
+        model.reset()
+        for second in (self.cases["plain_reset_b"].beats, make_cases.reset_cases()[1].beats):
+            self.assertEqual(model.run(second), pm.run(second))
+
+    def test_generator_mask(self):
+        self.assertEqual(make_cases.JOB_DESCRIPTOR_IGNORED >> 71 & 1, 0)
+        self.assertEqual(make_cases.JOB_DESCRIPTOR_IGNORED >> 67 & 0xF, 0xF)
+
+
 class Cases(unittest.TestCase):
     @classmethod
     def setUpClass(cls):
