"""Tests of the reference model and of the committed cases."""

import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import peipus_model as pm  # noqa: E402

STATUS_OK = pm.STATUS_TAG << 120


def status(flags):
    return STATUS_OK | flags | pm.ERROR_ANY, 1


class Arithmetic(unittest.TestCase):
    def test_requantization(self):
        self.assertEqual(pm.requant(5, 3, 2), 4)
        self.assertEqual(pm.requant(-5, 3, 2), -4)
        self.assertEqual(pm.requant(-7, 2, 0), -14)
        self.assertEqual(pm.requant(1000, 0, 7), 0)

    def test_halves_round_up(self):
        self.assertEqual(pm.requant(-3, 1, 1), -1)
        self.assertEqual(pm.requant(3, 1, 1), 2)
        self.assertEqual(pm.requant(-1, 1, 1), 0)
        self.assertEqual(pm.requant(-2 ** 31, 65535, 31), -65535)
        self.assertEqual(pm.requant(-(2 ** 15), 65535, 31), -1)

    def test_saturation_and_wrap(self):
        self.assertEqual(pm.sat8(pm.requant(1000, 1, 0)), 127)
        self.assertEqual(pm.sat8(pm.requant(-1000, 1, 0)), -128)
        self.assertEqual(pm.requant(2 ** 31, 1, 0), -(2 ** 31))

    def test_saturated_gate(self):
        self.assertEqual(pm.scale_operand(-128, 256), -128)
        self.assertEqual(pm.scale_operand(-128, 255), -127)
        self.assertEqual(pm.scale_operand(-3, 128), -1)
        self.assertEqual(pm.scale_operand(127, 0), 0)


class Packets(unittest.TestCase):
    def one_pixel_job(self):
        """cin = cexp = cr = cout = 1 on a 1x1 map."""
        descriptor = 1 | 1 << 8 | 1 << 16 | 1 << 24 | 1 << 32 | 1 << 48 | 1 << 64 | 0 << 72 | 1 << 80
        beats = [(make_cases.header(pm.TYPE_JOB, 1), 0), (descriptor, 1)]

        def load(memory, address, word):
            return [(make_cases.header(pm.TYPE_LOAD, 1, memory << 8 | address << 16), 0), (word, 1)]

        beats += load(pm.MEMORY_EXPANSION, 0, 3)
        beats += load(pm.MEMORY_DEPTHWISE, 4, 2)
        beats += load(pm.MEMORY_DEPTHWISE, 72, 1)
        beats += load(pm.MEMORY_DEPTHWISE, 96, 1 | 1 << 16)
        beats += load(pm.MEMORY_DEPTHWISE, 120, 3)
        beats += load(pm.MEMORY_PROJECTION, 0, 0xFB)
        beats += load(pm.MEMORY_REDUCE, 0, 2)
        beats += load(pm.MEMORY_GATE_EXPAND, 0, 4)
        beats += load(pm.MEMORY_POOL_SCALE, 176, 1 | 2 << 16)
        beats += load(pm.MEMORY_POOL_SCALE, 208, 1 | 2 << 16)
        for strip_pass in range(2):
            beats += [(make_cases.header(pm.TYPE_STRIP, 1, strip_pass << 8 | 1 << 24), 0), (10, 1)]
        return beats

    def test_one_pixel_by_hand(self):
        # x = 3 * 10 = 30, d = (2 * 30 + 1) >> 1 = 30, mean 30, r = (2 * 30 + 2) >> 2 = 15,
        # gate 3 * 4 * 15 = 180 gives scale 256, p = 30, y = (-5 * 30 + 2) >> 2 = -37
        self.assertEqual(pm.run(self.one_pixel_job()), [(0xDB, 1), (STATUS_OK, 1)])

    def test_errors(self):
        beats = self.one_pixel_job()
        model = pm.PeipusModel()
        self.assertEqual(model.run(beats[2:4]), [])
        bad_type = [(make_cases.header(9, 1), 0), (0, 1)]
        self.assertEqual(model.run(beats[:4] + bad_type + beats[4:]), [status(pm.ERROR_BAD_TYPE)])
        bad_load = [(make_cases.header(pm.TYPE_LOAD, 1, 6 << 8), 0), (0, 1)]
        self.assertEqual(model.run(beats[:2] + bad_load), [status(pm.ERROR_BAD_LOAD)])
        long_job = beats[:1] + [(beats[1][0], 0), (0, 1)]
        self.assertEqual(model.run(long_job + beats), [status(pm.ERROR_LONG), (0xDB, 1), (STATUS_OK, 1)])
        self.assertEqual(model.run(beats[:-2] + beats), [status(pm.ERROR_ORDER), (0xDB, 1), (STATUS_OK, 1)])
        # a LOAD behind the last strip waits for the status beat and then meets no job
        self.assertEqual(model.run(beats + beats[2:4]), [(0xDB, 1), (STATUS_OK, 1)])

    def test_short_strip_closes_packet(self):
        beats = self.one_pixel_job()
        cut = beats[:-1]
        cut[-1] = (cut[-1][0], 1)
        self.assertEqual(pm.run(cut), [(0x00, 1), status(pm.ERROR_SHORT)])


class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = {case.name: case for case in make_cases.all_cases()}

    def test_jobs_match_whole_map(self):
        for case in self.cases.values():
            for spec in case.checked:
                with self.subTest(case=case.name):
                    self.assertEqual(pm.run(spec.job()), spec.expected())

    def test_error_statuses(self):
        output = pm.run(self.cases["errors"].beats)
        flags = [tdata & 0x7F for tdata, tlast in output if tdata >> 120 == pm.STATUS_TAG]
        expected = [pm.ERROR_SHORT, pm.ERROR_LONG, pm.ERROR_BAD_TYPE, pm.ERROR_BAD_LOAD, pm.ERROR_BAD_JOB,
                    pm.ERROR_ORDER, pm.ERROR_BAD_STRIP, pm.ERROR_SHORT, pm.ERROR_ORDER]
        self.assertEqual(flags[0::2], expected)
        self.assertEqual(flags[1::2], [0] * len(expected))

    def test_packets_close(self):
        for name, case in self.cases.items():
            output = pm.run(case.beats)
            self.assertEqual(output[-1][1], 1, name)
            self.assertEqual(output[-1][0] >> 120, pm.STATUS_TAG, name)

    def test_bad_load_writes_nothing(self):
        beats = list(self.cases["errors"].beats)
        bad_header = make_cases.header(pm.TYPE_LOAD, 10, 250 << 16)
        changed = [number for number, (tdata, tlast) in enumerate(beats) if tdata == bad_header]
        self.assertEqual(len(changed), 1)
        tdata, tlast = beats[changed[0]]
        beats[changed[0]] = (tdata - (4 << 16), tlast)
        self.assertNotEqual(pm.run(beats), pm.run(self.cases["errors"].beats))

    def test_load_between_pass2_strips_matters(self):
        packets = []
        for tdata, tlast in self.cases["loads"].beats:
            if not packets or packets[-1][-1][1]:
                packets.append([])
            packets[-1].append((tdata, tlast))
        second_strip = [number for number, packet in enumerate(packets)
                        if packet[0][0] & 0xF == pm.TYPE_STRIP and packet[0][0] >> 8 & 1 and packet[0][0] >> 16 & 0xFF == 1]
        self.assertEqual(len(second_strip), 1)
        loads = packets[second_strip[0] - 2:second_strip[0]]
        self.assertTrue(all(packet[0][0] & 0xF == pm.TYPE_LOAD for packet in loads))

        without = [beat for number, packet in enumerate(packets)
                   if number not in (second_strip[0] - 2, second_strip[0] - 1) for beat in packet]
        changed = pm.run(self.cases["loads"].beats)
        unchanged = pm.run(without)
        first_packet = next(number for number, (tdata, tlast) in enumerate(changed) if tlast) + 1
        self.assertEqual(changed[:first_packet], unchanged[:first_packet])
        self.assertNotEqual(changed[first_packet], unchanged[first_packet])

    def test_saturated_gate_matters(self):
        class CappedScale(pm.PeipusModel):
            def _project(self, depthwise):
                self.job.scales = np.minimum(self.job.scales, 255)
                super()._project(depthwise)

        beats = self.cases["gate"].beats
        self.assertNotEqual(CappedScale().run(beats), pm.run(beats))

    def test_reset_between_jobs(self):
        first = self.cases["reset_a"]
        cut = first.meta["pass2_strip_beat"] + first.meta["pass2_strip_beats"] // 2
        model = pm.PeipusModel()
        partial = []
        for tdata, tlast in first.beats[:cut]:
            partial += model.push(tdata, tlast)
        self.assertEqual(partial, pm.run(first.beats)[:len(partial)])
        model.reset()
        second = self.cases["reset_b"].beats
        self.assertEqual(model.run(second), pm.run(second))

    def test_committed_cases(self):
        committed = make_cases.REPOSITORY / "tests" / "cases"
        with tempfile.TemporaryDirectory() as directory:
            coverage = make_cases.write(Path(directory))
            self.assertEqual(make_cases.missing_corners(coverage), [])
            for path in sorted(Path(directory).iterdir()):
                with self.subTest(file=path.name):
                    self.assertEqual(path.read_text(), (committed / path.name).read_text())


if __name__ == "__main__":
    unittest.main()
