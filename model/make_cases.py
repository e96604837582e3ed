#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import peipus_model as pm  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
GENERATOR = "model/make_cases.py"


# Packets

def header(kind, length, fields=0):
    return kind | (length << 32) | fields


def job_packet(spec):
    descriptor = (spec.cin | spec.cexp << 8 | spec.cout << 16 | spec.cr << 24
                  | spec.height << 32 | len(spec.strips) << 48
                  | int(spec.relu_expansion) << 64 | int(spec.relu_depthwise) << 65
                  | spec.pool_shift << 72 | spec.pool_multiplier << 80)
    return [(header(pm.TYPE_JOB, 1, spec.header_noise), 0), (descriptor | spec.descriptor_noise, 1)]


def load_packet(memory, address, words):
    beats = [(header(pm.TYPE_LOAD, len(words), memory << 8 | address << 16), 0)]
    beats += [(word, int(number == len(words) - 1)) for number, word in enumerate(words)]
    return beats


def strip_packet(spec, strip_pass, index):
    first, last = spec.carried[index]
    words = []
    for row in range(spec.height):
        for column in range(first, last):
            words += spec.pixel_words[row][column]
    fields = strip_pass << 8 | index << 16 | (last - first) << 24
    beats = [(header(pm.TYPE_STRIP, len(words), fields), 0)]
    return beats + [(word, int(number == len(words) - 1)) for number, word in enumerate(words)]


def ignored_bits(rng, mask):
    return int.from_bytes(rng.bytes(16), "little") & mask


# Bits that a JOB header and descriptor ignore
JOB_HEADER_IGNORED = ((1 << 32) - 1) & ~0xF | (((1 << 64) - 1) << 64)
JOB_DESCRIPTOR_IGNORED = (0x3 << 6 | 0x3 << 22 | 0x3 << 30 | 0xFF << 56 | 0x3F << 66
                          | 0x7 << 77 | ((1 << 32) - 1) << 96)


# Record choice

def record(multiplier, shift):
    return int(multiplier) | int(shift) << 16


def fit(factor, style):
    """Multiplier and shift for a gain, in one of the styles that the cases use."""
    factor = max(factor, 1e-12)
    if style == "fine":
        shift = 31
        while shift > 0 and round(factor * 2 ** shift) > 65535:
            shift -= 1
        multiplier = min(65535, round(factor * 2 ** shift))
        return (multiplier, shift) if multiplier > 0 else (1, 31)
    if style == "coarse":
        shift = min(31, max(0, round(-math.log2(factor))))
        return min(65535, max(1, round(factor * 2 ** shift))), shift
    if style == "largest":
        return 65535, min(31, max(0, round(math.log2(65535 / factor))))
    if style == "shift 31":
        return min(65535, max(1, round(factor * 2 ** 31))), 31
    if style == "shift 0":
        return min(65535, round(factor)), 0
    if style == "shift 0, unit":
        return 1, 0
    if style == "saturate":
        return fit(factor * 16, "fine")
    if style == "zero":
        return 0, 7
    raise ValueError(style)


SPECIAL_STYLES = ["shift 31", "shift 0", "saturate", "zero", "shift 0, unit"]


def exact_record(acc, target):
    """A record that takes one accumulator exactly to a target value."""
    for shift in range(24, -1, -1):
        guess = round(target * 2 ** shift / acc) if acc else 0
        for multiplier in range(max(0, guess - 2), min(65535, guess + 2) + 1):
            if int(pm.requant(acc, multiplier, shift)) == target:
                return multiplier, shift
    raise ValueError(f"no record takes {acc} to {target}")


# Jobs

class JobSpec:
    """One job: shape, strip plan, input map, weights and records."""

    def __init__(self, seed, cin, cexp, cr, cout, height, outputs, relu=(True, True), corners=False):
        self.rng = np.random.default_rng(seed)
        self.cin, self.cexp, self.cr, self.cout = cin, cexp, cr, cout
        self.height = height
        self.relu_expansion, self.relu_depthwise = relu
        self.corners = corners
        self.header_noise = 0
        self.descriptor_noise = 0
        self.fixed = {}
        self.pool_fixed = None

        # Strip plan from output columns per strip
        self.strips = []
        self.carried = []
        start = 0
        for index, count in enumerate(outputs):
            self.strips.append((start, start + count))
            first = start - (1 if index > 0 else 0)
            last = start + count + (1 if index < len(outputs) - 1 else 0)
            self.carried.append((first, last))
            start += count
        self.width = start

        rng = self.rng
        self.inputs = rng.integers(-128, 128, (height, self.width, cin))
        self.expansion = rng.integers(-128, 128, (cexp, cin))
        self.taps = rng.integers(-128, 128, (cexp, 9))
        self.projection = rng.integers(-128, 128, (cout, cexp))
        self.reduce = rng.integers(-128, 128, (cr, cexp))
        self.gate_expand = rng.integers(-128, 128, (cexp, cr))
        self.pixel_noise = rng.integers(-128, 128, (height, self.width, pm.groups(cin) * pm.LANES))

    def new_input(self, seed):
        rng = np.random.default_rng(seed)
        self.inputs = rng.integers(-128, 128, self.inputs.shape)
        self.pixel_noise = rng.integers(-128, 128, self.pixel_noise.shape)

    @property
    def pixel_words(self):
        """Input beats per pixel; bytes of channels at or above cin carry noise."""
        values = self.pixel_noise.copy()
        values[:, :, :self.cin] = self.inputs
        return [[[pm.pack_bytes(values[row, column, pm.LANES * beat:pm.LANES * (beat + 1)])
                  for beat in range(pm.groups(self.cin))]
                 for column in range(self.width)] for row in range(self.height)]

    def style(self, stage, channel):
        if not self.corners:
            return "coarse" if channel % 4 == 1 else "fine"
        slot = channel % 8
        if slot == 2:
            offset = ["expansion", "depthwise", "reduce", "gate expand", "projection"].index(stage)
            return SPECIAL_STYLES[(channel // 8 + offset) % len(SPECIAL_STYLES)]
        return {1: "coarse", 5: "coarse", 3: "largest"}.get(slot, "fine")

    def pick(self, stage, acc, target=100.0, shared=False):
        """Records for one stage from its accumulators (samples x channels)."""
        acc = acc.reshape(-1, acc.shape[-1])
        magnitude = np.abs(acc)
        if shared:
            peak = max(float(np.percentile(magnitude, 90)), 1.0)
        multipliers = np.zeros(acc.shape[1], dtype=np.int64)
        shifts = np.zeros(acc.shape[1], dtype=np.int64)
        for channel in range(acc.shape[1]):
            fixed = self.fixed.get((stage, channel))
            if callable(fixed):
                fixed = fixed(acc[:, channel])
            if fixed is None:
                if not shared:
                    peak = max(float(np.percentile(magnitude[:, channel], 99.5)), 1.0)
                fixed = fit(target / peak, self.style(stage, channel))
            multipliers[channel], shifts[channel] = fixed
        return multipliers, shifts

    def tune(self):
        """Choose every record, stage by stage, from the statistics of this job's map."""
        acc = self.inputs @ self.expansion.T
        self.record_expansion = self.pick("expansion", acc)
        expanded = self.activate(acc, self.record_expansion, self.relu_expansion)

        acc = depthwise_acc(expanded, self.taps)
        self.record_depthwise = self.pick("depthwise", acc)
        depthwise = self.activate(acc, self.record_depthwise, self.relu_depthwise)

        pooled = pm.wrap32(depthwise.sum(axis=(0, 1)))
        if self.pool_fixed is None:
            peak = max(float(np.abs(pooled).max()), 1.0)
            self.pool_multiplier, self.pool_shift = fit(110 / peak, "fine")
        else:
            self.pool_multiplier, self.pool_shift = self.pool_fixed
        mean = pm.sat8(pm.requant(pooled, self.pool_multiplier, self.pool_shift))

        acc = self.reduce @ mean
        self.record_reduce = self.pick("reduce", acc[None, :], shared=True)
        reduced = np.maximum(pm.sat8(pm.requant(acc, *self.record_reduce)), 0)

        acc = self.gate_expand @ reduced
        self.record_gate = self.pick("gate expand", acc[None, :], target=120.0, shared=True)
        scales = np.clip(pm.requant(acc, *self.record_gate), -128, 128) + 128

        acc = pm.scale_operand(depthwise, scales) @ self.projection.T
        self.record_projection = self.pick("projection", acc)
        return self

    @staticmethod
    def activate(acc, records, relu):
        values = pm.sat8(pm.requant(acc, *records))
        return np.maximum(values, 0) if relu else values

    def forward(self):
        """Outputs over the whole map, computed from the arrays and not from memory words."""
        expanded = self.activate(self.inputs @ self.expansion.T, self.record_expansion, self.relu_expansion)
        depthwise = self.activate(depthwise_acc(expanded, self.taps), self.record_depthwise, self.relu_depthwise)
        pooled = pm.wrap32(depthwise.sum(axis=(0, 1)))
        mean = pm.sat8(pm.requant(pooled, self.pool_multiplier, self.pool_shift))
        reduced = np.maximum(pm.sat8(pm.requant(self.reduce @ mean, *self.record_reduce)), 0)
        scales = np.clip(pm.requant(self.gate_expand @ reduced, *self.record_gate), -128, 128) + 128
        acc = pm.scale_operand(depthwise, scales) @ self.projection.T
        return pm.sat8(pm.requant(acc, *self.record_projection))

    def expected(self):
        """Output beats of a good run of this job, status beat included."""
        outputs = self.forward()
        beats = []
        for first, last in self.strips:
            words = []
            for row in range(self.height):
                for column in range(first, last):
                    values = np.zeros(pm.groups(self.cout) * pm.LANES, dtype=np.int64)
                    values[:self.cout] = outputs[row, column]
                    words += [pm.pack_bytes(values[pm.LANES * k:pm.LANES * (k + 1)])
                              for k in range(pm.groups(self.cout))]
            beats += [(word, int(number == len(words) - 1)) for number, word in enumerate(words)]
        return beats + [(pm.STATUS_TAG << 120, 1)]

    # Memory images

    def noise_word(self):
        return int.from_bytes(self.rng.bytes(16), "little")

    def weight_words(self, matrix, columns):
        """Words (row // 16) * columns + column; bytes of unused lanes carry noise."""
        rows = matrix.shape[0]
        words = []
        for group in range(pm.groups(rows)):
            for column in range(columns):
                values = np.frombuffer(self.rng.bytes(16), dtype=np.int8).astype(np.int64)
                lanes = min(pm.LANES, rows - pm.LANES * group)
                values[:lanes] = matrix[pm.LANES * group:pm.LANES * group + lanes, column]
                words.append(pm.pack_bytes(values))
        return words

    def record_words(self, records):
        multipliers, shifts = records
        words = []
        for group in range(pm.groups(self.cexp)):
            for index in range(3):
                word = self.noise_word()
                for slot in range(6 if index < 2 else 4):
                    channel = pm.LANES * group + 6 * index + slot
                    if channel < self.cexp:
                        word &= ~(((1 << 21) - 1) << (21 * slot))
                        word |= record(multipliers[channel], shifts[channel]) << (21 * slot)
                words.append(word)
        return words

    def pool_words(self, records):
        return [(self.noise_word() & ~((1 << 21) - 1)) | record(m, s) for m, s in zip(*records)]

    def images(self):
        """Memory, first address and words of every region that this job reads."""
        taps = [self.weight_words(self.taps[:, tap:tap + 1], 1) for tap in range(9)]
        tap_words = [taps[tap][group] for group in range(pm.groups(self.cexp)) for tap in range(9)]
        return {
            "expansion": (pm.MEMORY_EXPANSION, 0, self.weight_words(self.expansion, self.cin)),
            "taps": (pm.MEMORY_DEPTHWISE, 0, tap_words),
            "expansion records": (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_EXPANSION_RECORDS,
                                  self.record_words(self.record_expansion)),
            "depthwise records": (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_DEPTHWISE_RECORDS,
                                  self.record_words(self.record_depthwise)),
            "gate records": (pm.MEMORY_DEPTHWISE, pm.DEPTHWISE_GATE_RECORDS, self.record_words(self.record_gate)),
            "projection": (pm.MEMORY_PROJECTION, 0, self.weight_words(self.projection, self.cexp)),
            "reduce": (pm.MEMORY_REDUCE, 0, self.weight_words(self.reduce, self.cexp)),
            "gate expand": (pm.MEMORY_GATE_EXPAND, 0, self.weight_words(self.gate_expand, self.cr)),
            "projection records": (pm.MEMORY_POOL_SCALE, pm.POOL_PROJECTION_RECORDS,
                                   self.pool_words(self.record_projection)),
            "reduce records": (pm.MEMORY_POOL_SCALE, pm.POOL_REDUCE_RECORDS, self.pool_words(self.record_reduce)),
        }

    def loads(self, names=None):
        beats = []
        for name, (memory, address, words) in self.images().items():
            if names is None or name in names:
                beats += load_packet(memory, address, words)
        return beats

    def passes(self):
        beats = []
        for strip_pass in range(2):
            for index in range(len(self.strips)):
                beats += strip_packet(self, strip_pass, index)
        return beats

    def job(self):
        return job_packet(self) + self.loads() + self.passes()


def depthwise_acc(expanded, taps):
    height, width, channels = expanded.shape
    padded = np.zeros((height + 2, width + 2, channels), dtype=np.int64)
    padded[1:-1, 1:-1, :] = expanded
    acc = np.zeros(expanded.shape, dtype=np.int64)
    for tap in range(9):
        row, column = divmod(tap, 3)
        acc += taps[:, tap] * padded[row:row + height, column:column + width, :]
    return acc


# Cases

class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.checked = []
        self.meta = {}

    def add(self, beats, spec=None):
        """Append input beats; a spec marks a job whose memory it describes in full."""
        if spec is not None:
            self.checked.append(spec)
        self.beats += beats


def workload():
    case = Case("workload")
    spec = JobSpec(101, 16, 64, 16, 16, 14, [14]).tune()
    case.add(job_packet(spec) + spec.loads())
    case.meta["first_strip_beat"] = len(case.beats)
    case.meta["pass2_strip_beat"] = len(case.beats) + 1 + 14 * 14
    case.add(spec.passes(), spec)
    return case


def largest():
    case = Case("largest")
    spec = JobSpec(202, 32, 128, 32, 32, 3, [15, 15], corners=True).tune()
    case.add(spec.job(), spec)
    return case


def shapes():
    case = Case("shapes")

    spec = JobSpec(301, 8, 24, 5, 5, 1, [16], relu=(True, False), corners=True).tune()
    case.add(spec.job(), spec)

    # Input passed through unchanged and negated by two channels at shift 0
    spec = JobSpec(302, 1, 16, 1, 3, 2, [5], relu=(False, True), corners=True)
    spec.expansion[0, 0] = 1
    spec.expansion[1, 0] = -1
    spec.fixed[("expansion", 0)] = (1, 0)
    spec.fixed[("expansion", 1)] = (1, 0)
    spec.header_noise = ignored_bits(spec.rng, JOB_HEADER_IGNORED)
    spec.descriptor_noise = ignored_bits(spec.rng, JOB_DESCRIPTOR_IGNORED)
    case.add(spec.tune().job(), spec)

    spec = JobSpec(303, 16, 64, 16, 32, 3, [7], corners=True)
    spec.pool_fixed = (1, 0)
    spec.descriptor_noise = ignored_bits(spec.rng, JOB_DESCRIPTOR_IGNORED)
    case.add(spec.tune().job(), spec)

    spec = JobSpec(304, 16, 16, 4, 16, 5, [3, 1, 3, 2], relu=(False, False), corners=True).tune()
    case.add(spec.job(), spec)

    spec = JobSpec(305, 24, 40, 10, 32, 2, [6], relu=(True, False), corners=True)
    spec.pool_fixed = (65535, 31)
    case.add(spec.tune().job(), spec)

    spec = JobSpec(306, 12, 32, 8, 20, 3, [15, 5], corners=True).tune()
    case.add(spec.job(), spec)

    spec = JobSpec(307, 32, 8, 2, 1, 3, [1], relu=(False, False), corners=True).tune()
    case.add(spec.job(), spec)

    # One expanded group against two output groups, for the pooled-sum read slots
    spec = JobSpec(309, 16, 16, 4, 32, 2, [4], corners=True).tune()
    case.add(spec.job(), spec)

    # Seventeen strips of one output column, so the strip count needs bit 4
    spec = JobSpec(308, 1, 16, 1, 1, 1, [1] * 17, corners=True).tune()
    case.add(spec.job(), spec)
    return case


def gate():
    case = Case("gate")
    spec = JobSpec(401, 16, 32, 8, 16, 4, [6], relu=(True, False))

    # Depthwise outputs of the gated channels reach -128
    for channel in range(6):
        spec.fixed[("depthwise", channel)] = lambda acc: fit(1000 / max(float(np.abs(acc).max()), 1.0), "fine")
    spec.tune()

    # Gate-expand values 128 and above, 127, exactly -128, below -128 and 0
    acc = gate_acc(spec)
    targets = {0: 200, 1: 128, 2: 127, 3: -128, 4: -300, 5: 0}
    for channel, target in targets.items():
        if target and (acc[channel] > 0) != (target > 0):
            spec.gate_expand[channel] = -spec.gate_expand[channel].clip(-127, 127)
    acc = gate_acc(spec)
    for channel, target in targets.items():
        if target == 0:
            spec.fixed[("gate expand", channel)] = (0, 9)
        else:
            spec.fixed[("gate expand", channel)] = exact_record(int(acc[channel]), target)
    spec.projection[:, :6] = np.where(spec.projection[:, :6] >= 0, 127, -127)
    spec.tune()
    case.add(spec.job(), spec)
    return case


def gate_acc(spec):
    expanded = spec.activate(spec.inputs @ spec.expansion.T, spec.record_expansion, spec.relu_expansion)
    depthwise = spec.activate(depthwise_acc(expanded, spec.taps), spec.record_depthwise, spec.relu_depthwise)
    mean = pm.sat8(pm.requant(pm.wrap32(depthwise.sum(axis=(0, 1))), spec.pool_multiplier, spec.pool_shift))
    reduced = np.maximum(pm.sat8(pm.requant(spec.reduce @ mean, *spec.record_reduce)), 0)
    return spec.gate_expand @ reduced


def scaled(records, factor_shift):
    multipliers, shifts = records
    return multipliers, np.clip(shifts + factor_shift, 0, 31)


def loads():
    case = Case("loads")
    first = JobSpec(501, 16, 48, 12, 24, 3, [8, 6], corners=True).tune()
    images = first.images()
    beats = job_packet(first) + first.loads(["expansion", "taps", "expansion records", "depthwise records"])

    # Words 0 to 175 of the pooled-sum memory are the engine's own
    beats += load_packet(pm.MEMORY_POOL_SCALE, 0, [first.noise_word() for _ in range(176)])
    beats += strip_packet(first, 0, 0)

    # Gate and projection memories between the pass-1 strips
    beats += first.loads(["projection", "reduce", "gate expand", "projection records",
                          "reduce records", "gate records"])
    beats += strip_packet(first, 0, 1)

    # Between the passes the gate has run, so new gate records act from the next job
    beats += load_packet(*images["projection records"][:2], first.pool_words(scaled(first.record_projection, 1)))
    beats += load_packet(*images["gate records"][:2], first.record_words(scaled(first.record_gate, -1)))
    beats += load_packet(*images["reduce records"][:2], first.pool_words(scaled(first.record_reduce, -1)))
    beats += strip_packet(first, 1, 0)

    # New projection weights and records between the pass-2 strips act on the second strip only
    projection = first.rng.integers(-128, 128, first.projection.shape)
    beats += load_packet(*images["projection"][:2], first.weight_words(projection, first.cexp))
    beats += load_packet(*images["projection records"][:2], first.pool_words(scaled(first.record_projection, 2)))
    beats += strip_packet(first, 1, 1)
    case.add(beats)

    # Next job right behind, on the memory as it stands
    second = JobSpec(501, 16, 48, 12, 24, 2, [10], relu=(True, False))
    second.new_input(502)
    second.pool_multiplier, second.pool_shift = first.pool_multiplier, max(0, first.pool_shift - 1)
    case.add(job_packet(second) + second.passes())
    return case


def small_job(seed):
    return JobSpec(seed, 8, 16, 4, 8, 2, [4], corners=True).tune()


def errors():
    case = Case("errors")

    # Packets with no job running
    stray = small_job(600)
    case.add(stray.loads(["projection"]) + strip_packet(stray, 0, 0))

    # Pass-2 STRIP cut at about half its beats, in the middle of a pixel
    spec = JobSpec(601, 20, 32, 8, 20, 4, [8], corners=True).tune()
    strip = strip_packet(spec, 1, 0)
    cut = len(strip) // 2 + 1
    strip = strip[:cut] + [(strip[cut][0], 1)]
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip)
    good = small_job(611)
    case.add(good.job(), good)

    # Pass-2 STRIP with three extra beats, then a strip that is discarded
    spec = JobSpec(602, 16, 16, 4, 16, 2, [5, 4], corners=True).tune()
    strip = strip_packet(spec, 1, 0)
    noise = [(spec.noise_word(), 0) for _ in range(3)]
    strip = strip[:-1] + [(strip[-1][0], 0)] + noise[:2] + [(noise[2][0], 1)]
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip_packet(spec, 0, 1)
             + strip + strip_packet(spec, 1, 1))
    good = small_job(612)
    case.add(good.job(), good)

    # Type 7 between the passes
    spec = small_job(603)
    bad_type = [(header(7, 2), 0), (spec.noise_word(), 0), (spec.noise_word(), 1)]
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + bad_type + strip_packet(spec, 1, 0))
    good = small_job(613)
    case.add(good.job(), good)

    # LOAD past the end of the expansion memory, which must write nothing
    spec = JobSpec(604, 32, 128, 4, 4, 1, [2], corners=True).tune()
    bad_load = load_packet(pm.MEMORY_EXPANSION, 250, [spec.noise_word() for _ in range(10)])
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + bad_load + strip_packet(spec, 1, 0))
    spec.new_input(614)
    case.add(job_packet(spec) + spec.passes(), spec)

    # JOB with cin 0, whose LOAD and STRIP packets are discarded
    bad = JobSpec(605, 32, 128, 4, 4, 1, [2])
    bad.cin = 0
    bad.pool_multiplier, bad.pool_shift = 1, 0
    garbage = [spec.noise_word() for _ in range(16)]
    case.add(job_packet(bad) + load_packet(pm.MEMORY_EXPANSION, 0, garbage)
             + load_packet(pm.MEMORY_PROJECTION, 0, garbage[:4]) + strip_packet(spec, 0, 0))
    spec.new_input(615)
    case.add(job_packet(spec) + spec.passes(), spec)

    # Pass-2 STRIP before the last pass-1 strip
    spec = JobSpec(606, 8, 16, 4, 8, 2, [3, 3], corners=True).tune()
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip_packet(spec, 1, 0)
             + strip_packet(spec, 0, 1) + strip_packet(spec, 1, 1))
    good = small_job(616)
    case.add(good.job(), good)

    # Middle strip of width 2, which has no output column
    spec = JobSpec(607, 8, 16, 4, 8, 2, [3, 1, 3], corners=True).tune()
    spec.carried[1] = (spec.carried[1][0], spec.carried[1][1] - 1)
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip_packet(spec, 0, 1))
    good = small_job(617)
    case.add(good.job(), good)

    # LOAD cut after four of eight words; the four words stay written
    spec = small_job(608)
    other = small_job(618)
    short_load = load_packet(pm.MEMORY_PROJECTION, 0, other.images()["projection"][2][:8])[:5]
    short_load[-1] = (short_load[-1][0], 1)
    case.add(job_packet(spec) + spec.loads() + short_load)
    case.add(job_packet(spec) + spec.passes())

    # JOB while the running job still expects its last pass-2 strip
    spec = JobSpec(609, 8, 16, 4, 8, 2, [3, 3], corners=True).tune()
    case.add(job_packet(spec) + spec.loads() + strip_packet(spec, 0, 0) + strip_packet(spec, 0, 1)
             + strip_packet(spec, 1, 0))
    good = small_job(619)
    case.add(good.job(), good)
    return case


def reset_cases():
    first = Case("reset_a")
    spec = JobSpec(701, 8, 32, 8, 16, 10, [12], corners=True).tune()
    first.add(job_packet(spec) + spec.loads())
    first.meta["pass2_strip_beat"] = len(first.beats) + 1 + 10 * 12
    first.meta["pass2_strip_beats"] = 1 + 10 * 12
    first.add(spec.passes(), spec)

    second = Case("reset_b")
    spec = JobSpec(702, 16, 32, 8, 16, 3, [5], corners=True).tune()
    second.add(spec.job(), spec)
    return [first, second]


def stress():
    case = Case("stress")
    spec = JobSpec(801, 20, 48, 12, 20, 6, [5, 5], relu=(True, False), corners=True).tune()
    case.add(spec.job(), spec)
    return case


def all_cases():
    return [workload(), largest(), shapes(), errors(), gate(), loads(), *reset_cases(), stress()]


# Files

def hex_lines(beats):
    lines = [f"// Generated by {GENERATOR} from the reference model. Do not edit.", f"{len(beats):033x}"]
    return "\n".join(lines + [f"{tlast:01x}{tdata:032x}" for tdata, tlast in beats]) + "\n"


# Every requantizer must reach these corners somewhere in the cases
CORNERS = ["shift 0, negative", "shift 31, negative", "multiplier 0", "multiplier 65535",
           "half, negative", "half, positive", "saturated low", "saturated high"]
REQUANTIZERS = {"expansion": ["expansion"], "depthwise": ["depthwise"],
                "projection": ["projection", "mean", "reduce", "gate expand"]}


def write(directory):
    directory.mkdir(parents=True, exist_ok=True)
    coverage = pm.Coverage()
    for case in all_cases():
        model = pm.PeipusModel(coverage)
        output = model.run(case.beats)
        (directory / f"{case.name}.in.hex").write_text(hex_lines(case.beats))
        (directory / f"{case.name}.out.hex").write_text(hex_lines(output))
        if case.meta:
            text = "".join(f"{key} {value}\n" for key, value in case.meta.items())
            (directory / f"{case.name}.meta").write_text(text)
    return coverage


def missing_corners(coverage):
    missing = []
    for requantizer, stages in REQUANTIZERS.items():
        for corner in CORNERS:
            if not sum(coverage[stage, corner] for stage in stages):
                missing.append(f"{requantizer}: {corner}")
    for key in [("gate", "scale 256"), ("gate", "scale 0"), ("operand", "d -128 at scale 256")]:
        if not coverage[key]:
            missing.append(", ".join(key))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--coverage", action="store_true", help="print the corner counts")
    arguments = parser.parse_args()

    coverage = write(arguments.out)
    if arguments.coverage:
        for key in sorted(coverage):
            print(f"{key[0]:12s} {key[1]:22s} {coverage[key]}")
    missing = missing_corners(coverage)
    if missing:
        print("corners not reached: " + "; ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
