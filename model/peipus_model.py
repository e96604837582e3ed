"""Bit-exact model of Peipus-SE at its streams (order of beats only, no timing)."""

from collections import Counter

import numpy as np

LANES = 16
WORDS = 256
MASK128 = (1 << 128) - 1
STATUS_TAG = 0x5E

TYPE_JOB = 1
TYPE_LOAD = 2
TYPE_STRIP = 3

MEMORY_EXPANSION = 0
MEMORY_DEPTHWISE = 1
MEMORY_PROJECTION = 2
MEMORY_REDUCE = 3
MEMORY_GATE_EXPAND = 4
MEMORY_POOL_SCALE = 5
MEMORY_COUNT = 6

ERROR_SHORT = 1 << 0
ERROR_LONG = 1 << 1
ERROR_BAD_TYPE = 1 << 2
ERROR_BAD_LOAD = 1 << 3
ERROR_BAD_JOB = 1 << 4
ERROR_BAD_STRIP = 1 << 5
ERROR_ORDER = 1 << 6
ERROR_ANY = 1 << 7

DEPTHWISE_EXPANSION_RECORDS = 72
DEPTHWISE_DEPTHWISE_RECORDS = 96
DEPTHWISE_GATE_RECORDS = 120
POOL_SCALES = 128
POOL_PROJECTION_RECORDS = 176
POOL_REDUCE_RECORDS = 208


# Arithmetic

def groups(channels):
    return (channels + LANES - 1) // LANES


def wrap32(value):
    value = np.asarray(value, dtype=np.int64)
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def sat8(value):
    return np.clip(value, -128, 127)


def record_fields(record):
    return record & 0xFFFF, (record >> 16) & 0x1F


def requant(acc, multiplier, shift):
    """(acc * M + R) >>> S on signed 32-bit accumulators, before saturation."""
    acc = wrap32(acc)
    multiplier = np.asarray(multiplier, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (acc * multiplier + rounding) >> shift


def scale_operand(depthwise, scale):
    return sat8((np.asarray(depthwise, dtype=np.int64) * scale + 128) >> 8)


def word_bytes(word):
    """The 16 signed bytes of a 128-bit word, byte j first."""
    return np.frombuffer(word.to_bytes(16, "little"), dtype=np.int8).astype(np.int64)


def pack_bytes(values):
    word = 0
    for j, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * j)
    return word


class Coverage(Counter):
    """Counts of the arithmetic corners that a run has reached, by stage."""

    def requant(self, stage, acc, multiplier, shift, result, saturate_low, saturate_high):
        acc = wrap32(acc)
        multiplier = np.broadcast_to(np.asarray(multiplier, dtype=np.int64), acc.shape)
        shift = np.broadcast_to(np.asarray(shift, dtype=np.int64), acc.shape)
        product = acc * multiplier
        remainder = product & ((np.int64(1) << shift) - 1)
        half = (shift > 0) & (remainder == (np.int64(1) << np.maximum(shift - 1, 0)))
        negative = acc < 0
        self[stage, "values"] += acc.size
        self[stage, "shift 0, negative"] += int(np.sum(negative & (shift == 0)))
        self[stage, "shift 31, negative"] += int(np.sum(negative & (shift == 31)))
        self[stage, "multiplier 0"] += int(np.sum(multiplier == 0))
        self[stage, "multiplier 65535"] += int(np.sum(multiplier == 65535))
        self[stage, "half, negative"] += int(np.sum(half & (product < 0)))
        self[stage, "half, positive"] += int(np.sum(half & (product > 0)))
        self[stage, "saturated low"] += int(np.sum(result < saturate_low))
        self[stage, "saturated high"] += int(np.sum(result > saturate_high))


# Memories

class Memories:
    """The six loadable memories as arrays of 256 words."""

    def __init__(self):
        self.words = [[0] * WORDS for _ in range(MEMORY_COUNT)]

    def write(self, memory, address, word):
        if memory == MEMORY_POOL_SCALE:
            word &= 0xFFFFFFFF
        self.words[memory][address] = word & MASK128

    def weight_matrix(self, memory, rows, columns):
        """Weights W[row][column] from words (row // 16) * columns + column, byte row % 16."""
        matrix = np.zeros((rows, columns), dtype=np.int64)
        for group in range(groups(rows)):
            lanes = min(LANES, rows - LANES * group)
            for column in range(columns):
                word = self.words[memory][group * columns + column]
                matrix[LANES * group:LANES * group + lanes, column] = word_bytes(word)[:lanes]
        return matrix

    def depthwise_taps(self, channels):
        taps = np.zeros((channels, 9), dtype=np.int64)
        for group in range(groups(channels)):
            lanes = min(LANES, channels - LANES * group)
            for tap in range(9):
                word = self.words[MEMORY_DEPTHWISE][9 * group + tap]
                taps[LANES * group:LANES * group + lanes, tap] = word_bytes(word)[:lanes]
        return taps

    def depthwise_records(self, base, channels):
        """Records packed six to a word, three words per 16-channel group."""
        multipliers = np.zeros(channels, dtype=np.int64)
        shifts = np.zeros(channels, dtype=np.int64)
        for channel in range(channels):
            group, lane = divmod(channel, LANES)
            index, slot = divmod(lane, 6)
            word = self.words[MEMORY_DEPTHWISE][base + 3 * group + index]
            multipliers[channel], shifts[channel] = record_fields(word >> (21 * slot))
        return multipliers, shifts

    def pool_records(self, base, channels):
        multipliers = np.zeros(channels, dtype=np.int64)
        shifts = np.zeros(channels, dtype=np.int64)
        for channel in range(channels):
            multipliers[channel], shifts[channel] = record_fields(self.words[MEMORY_POOL_SCALE][base + channel])
        return multipliers, shifts

    # Pooled sums and scales are also kept in the job state, and the gate and pass 2
    # read them from there, because a LOAD into words 0 to 175 has no effect on results.
    def store_pooled_sums(self, sums):
        for channel, value in enumerate(sums):
            self.words[MEMORY_POOL_SCALE][channel] = int(value) & 0xFFFFFFFF

    def store_scales(self, scales):
        for channel, value in enumerate(scales):
            group, lane = divmod(channel, LANES)
            if lane < 12:
                index, slot = divmod(lane, 3)
            else:
                index, slot = divmod(lane - 12, 2)
                index += 4
            address = POOL_SCALES + 6 * group + index
            word = self.words[MEMORY_POOL_SCALE][address]
            word &= ~(0x1FF << (9 * slot))
            self.words[MEMORY_POOL_SCALE][address] = word | (int(value) << (9 * slot))


# Job state

class Job:
    def __init__(self, descriptor):
        self.cin = descriptor & 0x3F
        self.cexp = (descriptor >> 8) & 0xFF
        self.cout = (descriptor >> 16) & 0x3F
        self.cr = (descriptor >> 24) & 0x3F
        self.height = (descriptor >> 32) & 0xFFFF
        self.strips = (descriptor >> 48) & 0xFF
        self.relu_expansion = bool((descriptor >> 64) & 1)
        self.relu_depthwise = bool((descriptor >> 65) & 1)
        self.pool_shift = (descriptor >> 72) & 0x1F
        self.pool_multiplier = (descriptor >> 80) & 0xFFFF
        self.next_pass = 0
        self.next_index = 0
        self.pooled = np.zeros(self.cexp, dtype=np.int64)
        self.scales = None

    def valid(self):
        return (1 <= self.cin <= 32 and 1 <= self.cexp <= 128 and 1 <= self.cout <= 32
                and 1 <= self.cr <= 32 and self.height >= 1 and self.strips >= 1)

    @property
    def pixel_beats(self):
        return groups(self.cin)

    def output_columns(self, index, width):
        first = 1 if index > 0 else 0
        last = width - 1 if index < self.strips - 1 else width
        return first, last

    def finished(self):
        return self.next_pass == 2


class Packet:
    def __init__(self, kind, length=0):
        self.kind = kind
        self.length = length
        self.count = 0
        self.beats = []
        self.memory = 0
        self.address = 0
        self.strip_pass = 0
        self.index = 0
        self.width = 0


class PeipusModel:
    """push() takes one input beat and returns the output beats that it releases."""

    def __init__(self, coverage=None):
        self.memories = Memories()
        self.coverage = coverage
        self.reset()

    def reset(self):
        self.job = None
        self.packet = None
        self.output = []

    # Beat handling

    def push(self, tdata, tlast):
        if not 0 <= tdata <= MASK128:
            raise ValueError("tdata is not a 128-bit value")
        tlast = bool(tlast)
        self.output = []
        if self.packet is None:
            self._header(tdata, tlast)
        else:
            self._body(tdata, tlast)
        return self.output

    # A job whose last strip has arrived holds the next header until its status
    # beat is out, so that header then meets no running job.  finish() stands for
    # the host waiting for done.
    def finish(self):
        self.output = []
        if self.job is not None and self.job.finished():
            self._status(0)
        return self.output

    def run(self, beats):
        output = []
        for tdata, tlast in beats:
            output += self.push(tdata, tlast)
        return output + self.finish()

    def _header(self, tdata, tlast):
        kind = tdata & 0xF
        length = (tdata >> 32) & 0xFFFFFFFF

        if self.job is not None and self.job.finished():
            self._status(0)

        if kind == TYPE_JOB:
            if self.job is not None:
                self._status(ERROR_ORDER)
            self._open(Packet("job", length), tlast)
            if length != 1:
                self._abort(ERROR_BAD_JOB, tlast)
            elif tlast:
                self._abort(ERROR_SHORT, tlast)
            return

        # LOAD, STRIP and unknown types with no job running (before the first JOB,
        # after a reset or after a status beat) are dropped without a status beat.
        if self.job is None:
            self._open(Packet("discard"), tlast)
            return

        if kind == TYPE_LOAD:
            packet = Packet("load", length)
            packet.memory = (tdata >> 8) & 0xF
            packet.address = (tdata >> 16) & 0xFF
            self._open(packet, tlast)
            if packet.memory >= MEMORY_COUNT or length == 0 or packet.address + length > WORDS:
                self._abort(ERROR_BAD_LOAD, tlast)
            elif tlast:
                self._abort(ERROR_SHORT, tlast)
            return

        if kind == TYPE_STRIP:
            packet = Packet("strip", length)
            packet.strip_pass = (tdata >> 8) & 1
            packet.index = (tdata >> 16) & 0xFF
            packet.width = (tdata >> 24) & 0x1F
            self._open(packet, tlast)
            flags = self._strip_errors(packet)
            if flags:
                self._abort(flags, tlast)
            elif tlast:
                self._end_strip(packet)
                self._abort(ERROR_SHORT, tlast)
            return

        self._open(Packet("discard"), tlast)
        self._abort(ERROR_BAD_TYPE, tlast)

    def _body(self, tdata, tlast):
        packet = self.packet
        if packet.kind == "discard":
            if tlast:
                self.packet = None
            return

        packet.count += 1
        if packet.kind == "job":
            self.job = Job(tdata)
            if not self.job.valid():
                self._abort(ERROR_BAD_JOB, tlast)
                return
        elif packet.kind == "load":
            self.memories.write(packet.memory, packet.address + packet.count - 1, tdata)
        else:
            packet.beats.append(tdata)

        if packet.count == packet.length and not tlast:
            self._end_packet(packet)
            self._abort(ERROR_LONG, False)
        elif tlast:
            self._end_packet(packet)
            if packet.count < packet.length:
                self._abort(ERROR_SHORT, True)
            else:
                self.packet = None

    def _open(self, packet, tlast):
        self.packet = None if tlast else packet

    def _end_packet(self, packet):
        if packet.kind == "strip":
            self._end_strip(packet)

    # Order and strip checks are made on the same header, so both flags can be set.
    def _strip_errors(self, packet):
        job = self.job
        flags = 0
        if job.finished() or (packet.strip_pass, packet.index) != (job.next_pass, job.next_index):
            flags |= ERROR_ORDER
        first, last = job.output_columns(packet.index, packet.width)
        if not 1 <= packet.width <= 16 or last - first < 1:
            flags |= ERROR_BAD_STRIP
        if packet.length != job.height * packet.width * job.pixel_beats:
            flags |= ERROR_BAD_STRIP
        return flags

    def _abort(self, flags, tlast):
        """Drop the job and send its status beat, then discard up to the next JOB."""
        self._status(flags)
        self.packet = None if tlast else Packet("discard")

    def _status(self, flags):
        if flags:
            flags |= ERROR_ANY
        self.output.append(((STATUS_TAG << 120) | flags, 1))
        self.job = None

    # Computation

    # A pass-2 strip whose header was taken always gives its whole output packet,
    # even when it is cut short before its first output pixel.
    def _end_strip(self, packet):
        """Compute a whole strip; a short one is completed with zero beats."""
        job = self.job
        beats = packet.beats + [0] * (packet.length - len(packet.beats))
        height, width = job.height, packet.width
        pixels = np.zeros((height, width, job.pixel_beats * LANES), dtype=np.int64)
        for position in range(height * width):
            row, column = divmod(position, width)
            for beat in range(job.pixel_beats):
                pixels[row, column, LANES * beat:LANES * (beat + 1)] = word_bytes(beats[position * job.pixel_beats + beat])
        depthwise = self._depthwise(self._expansion(pixels[:, :, :job.cin]))
        first, last = job.output_columns(packet.index, width)
        depthwise = depthwise[:, first:last, :]

        if packet.strip_pass == 0:
            job.pooled = wrap32(job.pooled + depthwise.sum(axis=(0, 1)))
        else:
            self._project(depthwise)

        job.next_index += 1
        if job.next_index == job.strips:
            job.next_index = 0
            job.next_pass += 1
            # The gate runs at the end of pass 1, before any later LOAD is taken,
            # so LOADs between the passes reach the next job's gate only.
            if job.next_pass == 1:
                self._gate()

    def _requantize(self, stage, acc, multiplier, shift, low=-128, high=127):
        result = requant(acc, multiplier, shift)
        if self.coverage is not None:
            self.coverage.requant(stage, acc, multiplier, shift, result, low, high)
        return np.clip(result, low, high)

    def _expansion(self, pixels):
        job = self.job
        weights = self.memories.weight_matrix(MEMORY_EXPANSION, job.cexp, job.cin)
        multiplier, shift = self.memories.depthwise_records(DEPTHWISE_EXPANSION_RECORDS, job.cexp)
        values = self._requantize("expansion", pixels @ weights.T, multiplier, shift)
        if job.relu_expansion:
            values = np.maximum(values, 0)
        return values

    def _depthwise(self, expanded):
        job = self.job
        height, width, _ = expanded.shape
        taps = self.memories.depthwise_taps(job.cexp)
        multiplier, shift = self.memories.depthwise_records(DEPTHWISE_DEPTHWISE_RECORDS, job.cexp)
        padded = np.zeros((height + 2, width + 2, job.cexp), dtype=np.int64)
        padded[1:-1, 1:-1, :] = expanded
        acc = np.zeros((height, width, job.cexp), dtype=np.int64)
        for tap in range(9):
            row, column = divmod(tap, 3)
            acc += taps[:, tap] * padded[row:row + height, column:column + width, :]
        values = self._requantize("depthwise", acc, multiplier, shift)
        if job.relu_depthwise:
            values = np.maximum(values, 0)
        return values

    def _gate(self):
        job = self.job
        memories = self.memories
        memories.store_pooled_sums(job.pooled)
        mean = self._requantize("mean", job.pooled, job.pool_multiplier, job.pool_shift)

        reduce_weights = memories.weight_matrix(MEMORY_REDUCE, job.cr, job.cexp)
        multiplier, shift = memories.pool_records(POOL_REDUCE_RECORDS, job.cr)
        reduced = np.maximum(self._requantize("reduce", reduce_weights @ mean, multiplier, shift), 0)

        # The gate expand saturates to -128..128, not to INT8, so that a saturated
        # gate gives a scale of exactly 256.
        expand_weights = memories.weight_matrix(MEMORY_GATE_EXPAND, job.cexp, job.cr)
        multiplier, shift = memories.depthwise_records(DEPTHWISE_GATE_RECORDS, job.cexp)
        gate = self._requantize("gate expand", expand_weights @ reduced, multiplier, shift, -128, 128)
        job.scales = gate + 128
        memories.store_scales(job.scales)
        if self.coverage is not None:
            self.coverage["gate", "scale 256"] += int(np.sum(job.scales == 256))
            self.coverage["gate", "scale 0"] += int(np.sum(job.scales == 0))

    def _project(self, depthwise):
        job = self.job
        operand = scale_operand(depthwise, job.scales)
        if self.coverage is not None:
            saturated = (depthwise == -128) & (job.scales == 256)
            self.coverage["operand", "d -128 at scale 256"] += int(np.sum(saturated))
        weights = self.memories.weight_matrix(MEMORY_PROJECTION, job.cout, job.cexp)
        multiplier, shift = self.memories.pool_records(POOL_PROJECTION_RECORDS, job.cout)
        outputs = self._requantize("projection", operand @ weights.T, multiplier, shift)

        height, columns, _ = outputs.shape
        beats_per_pixel = groups(job.cout)
        padded = np.zeros((height, columns, beats_per_pixel * LANES), dtype=np.int64)
        padded[:, :, :job.cout] = outputs
        beats = []
        for row in range(height):
            for column in range(columns):
                for beat in range(beats_per_pixel):
                    beats.append(pack_bytes(padded[row, column, LANES * beat:LANES * (beat + 1)]))
        for number, word in enumerate(beats):
            self.output.append((word, int(number == len(beats) - 1)))


def run(beats, model=None):
    """Output beats for a list of (tdata, tlast) input beats, from a new model by default."""
    return (model or PeipusModel()).run(beats)
