# ============================================================================
# selftest.py    Self-tests of the reference model
# ============================================================================

import random
import unittest

from model.tre_model import (
    COMPARE_MASK, DESC_ACCEPTED, DESC_REJECTED, FRACTION_BITS, FRAMES_LATE,
    FRAMES_STARTED, STALE_LIMIT, Descriptor, Engine, before, decode_line,
    frame_bytes, gap_fields, line_words, periodic_gaps, planned_block)


def gap_of(byte_times):
    """Descriptor gap fields for a whole number of byte-times that is a multiple of 50."""
    return {"gap_ns": byte_times // 50, "gap_frac": 0}


def periodic(stream, offset, period, count, length=64, address=0x10000):
    items = []
    for k, units in enumerate(periodic_gaps(offset, period, count)):
        gap_ns, gap_frac = gap_fields(units)
        items.append(Descriptor(address + 0x4000 * k, length, stream, k == 0, gap_ns, gap_frac))
    return items


def datasheet_example():
    return periodic(0, 0, 84, 5)


class DatasheetExample(unittest.TestCase):

    def check_example(self, planned, starts, deficits):
        engine = Engine(start_delay=0)
        result = engine.run(datasheet_example())
        self.assertEqual([8 * item.planned for item in result.releases], planned)
        self.assertEqual([item.start for item in result.starts], starts)
        self.assertEqual([item.deficit for item in result.starts], deficits)
        self.assertFalse(any(item.late for item in result.starts))

    def test_section_5_5(self):
        self.check_example([0, 88, 168, 256, 336], [0, 88, 168, 256, 336], [0, 0, 4, 0, 4])

    @unittest.expectedFailure
    def test_wrong_expectation_is_caught(self):
        self.check_example([0, 88, 168, 256, 344], [0, 88, 168, 256, 344], [0, 0, 4, 0, 4])


class Planning(unittest.TestCase):

    def test_halves_round_up(self):
        self.assertEqual(planned_block(4 << FRACTION_BITS), 1)
        self.assertEqual(planned_block((3 << FRACTION_BITS) | 0xFFFF), 0)
        self.assertEqual(planned_block(12 << FRACTION_BITS), 2)

    def test_periodic_gaps_do_not_drift(self):
        engine = Engine(start_delay=0)
        result = engine.run(periodic(0, 0, 84, 2000))
        for k, release in enumerate(result.releases):
            self.assertEqual(release.time_int, 84 * k)

    def test_gap_is_exact_times_50(self):
        engine = Engine(start_delay=0)
        items = [Descriptor(0x0, 64, 3, True, 1, 0x8000)]
        result = engine.run(items)
        self.assertEqual(result.releases[0].time, 75 << FRACTION_BITS)

    def test_capture_start(self):
        engine = Engine(start_delay=0x10000)
        result = engine.run([Descriptor(0x0, 64, 0, True, **gap_of(1000))])
        self.assertEqual(result.releases[0].time_int, 0x10000 + 1000)


class Intake(unittest.TestCase):

    def test_rejects(self):
        engine = Engine(num_streams=32, start_delay=0)
        items = [
            Descriptor(0x0, 64, 0, True),
            Descriptor(0x4000, 63, 0, False),
            Descriptor(0x8000, 9217, 0, False),
            Descriptor(0xC000, 9216, 0, False, **gap_of(400000)),
            Descriptor(0x10000, 64, 32, True),
            Descriptor(0x14000, 64, 127, True),
        ]
        result = engine.run(items)
        self.assertEqual(result.counters[DESC_ACCEPTED], 2)
        self.assertEqual(result.counters[DESC_REJECTED], 4)
        self.assertEqual([item.descriptor.address for item in result.releases], [0x0, 0xC000])

    def test_first_descriptor_needs_first(self):
        with self.assertRaises(ValueError):
            Engine().run([Descriptor(0x0, 64, 0, False)])


class Order(unittest.TestCase):

    def test_equal_integer_times_go_by_stream(self):
        engine = Engine(start_delay=0x10000)
        items = [Descriptor(0xA000, 64, 5, True, 2, 0x0100),
                 Descriptor(0xB000, 64, 2, True, 2, 0x0080),
                 Descriptor(0xC000, 64, 1, True, 2, 0x0400)]
        result = engine.run(items)
        self.assertEqual([item.descriptor.stream for item in result.releases], [1, 2, 5])

    def test_earliest_first_across_streams(self):
        engine = Engine(start_delay=0x10000)
        items = periodic(0, 0, 840, 4, address=0x100000) + periodic(1, 420, 840, 4, address=0x200000)
        result = engine.run(items)
        self.assertEqual([item.descriptor.stream for item in result.releases], [0, 1] * 4)

    def test_compare_wraps_at_2_32(self):
        near = (COMPARE_MASK - 10) << FRACTION_BITS
        past = (COMPARE_MASK + 20) << FRACTION_BITS
        self.assertTrue(before(near, 1, past, 0))
        self.assertFalse(before(past, 0, near, 1))

    def test_late_offer_is_refused(self):
        engine = Engine(start_delay=0)
        items = [Descriptor(0x0, 64, 0, True, **gap_of(1000)),
                 Descriptor(0x4000, 64, 1, True, **gap_of(500))]
        with self.assertRaises(ValueError):
            engine.run(items)


class StartRule(unittest.TestCase):

    def test_late_frame_before_minimum_gap_follower(self):
        engine = Engine(start_delay=0)
        items = [Descriptor(0x0, 64, 0, True),
                 Descriptor(0x4000, 64, 0, False, gap_ns=1, gap_frac=0x999A),
                 Descriptor(0x8000, 64, 0, False, **gap_of(400))]
        result = engine.run(items, ready={0: 10})
        starts = result.starts
        self.assertEqual([8 * item.release.planned for item in starts], [0, 80, 480])
        self.assertEqual(starts[0].start, 64)
        self.assertEqual(starts[1].start, 144)
        self.assertEqual(starts[1].start - starts[0].end, 8)
        self.assertEqual(starts[2].start, 480)
        self.assertEqual(result.counters[FRAMES_LATE], 2)

    def test_backlog_keeps_average_gap(self):
        engine = Engine(start_delay=0)
        items = [Descriptor(0x4000 * k, 64, 0, k == 0) for k in range(200)]
        result = engine.run(items)
        starts = result.starts
        for previous, current in zip(starts, starts[1:]):
            self.assertGreaterEqual(current.start - previous.end, 5 + previous.deficit)
            self.assertLessEqual(current.deficit, 7)
        idle = sum(b.start - a.end for a, b in zip(starts, starts[1:]))
        self.assertGreaterEqual(idle, 12 * (len(starts) - 1) - 7)

    def test_random_traffic_obeys_rules(self):
        generator = random.Random(7)
        engine = Engine(start_delay=0)
        items = []
        for k in range(400):
            gap = generator.choice([0, 40, 84, 300, 5000])
            length = generator.choice([64, 65, 100, 1500, 9216])
            items.append(Descriptor(0x4000 * k, length, 0, k == 0, **gap_of(50 * gap)))
        result = engine.run(items)
        deficit = 0
        for previous, current in zip(result.starts, result.starts[1:]):
            self.assertGreaterEqual(current.start - previous.end, 5 + deficit)
            self.assertEqual(current.start % 8, 0)
            self.assertGreaterEqual(current.start, 8 * current.release.planned)
            earliest = max(8 * current.release.planned, previous.end + 5 + deficit)
            self.assertLess(current.start - earliest, 8)
            deficit = max(0, deficit + 12 - (current.start - previous.end))
            self.assertEqual(deficit, current.deficit)


class BenchPatterns(unittest.TestCase):
    """Patterns that the testbench builds itself must start on their blocks."""

    def test_one_stream_at_line_rate(self):
        result = Engine().run(periodic(0, 0, 84, 10000))
        self.assertEqual(result.counters[FRAMES_LATE], 0)

    def test_bank_stress_lengths_at_line_rate(self):
        lengths = [(65, 70, 74)[k % 3] for k in range(5600)]
        offsets = [sum(length + 20 for length in lengths[:k]) for k in range(1)]
        for length in lengths[:-1]:
            offsets.append(offsets[-1] + length + 20)
        items = []
        previous = 0
        for k, (offset, length) in enumerate(zip(offsets, lengths)):
            current = -((-offset * 65536) // 50)
            gap_ns, gap_frac = gap_fields(current - previous)
            previous = current
            items.append(Descriptor(0x4000 * k, length, 0, k == 0, gap_ns, gap_frac))
        result = Engine().run(items)
        self.assertEqual(result.counters[FRAMES_LATE], 0)


class Stale(unittest.TestCase):

    def test_stream_behind_is_moved(self):
        engine = Engine(num_streams=4, start_delay=0)
        engine.run([Descriptor(0x0, 64, 1, True, **gap_of(5000))])
        moved = engine.apply_stale(5000 + STALE_LIMIT - 1)
        self.assertEqual(moved, [0, 2, 3])
        moved = engine.apply_stale(5000 + STALE_LIMIT)
        self.assertEqual(moved, [1])
        self.assertEqual(engine.stale_moves, 4)
        result = engine.run([Descriptor(0x4000, 64, 1, False, **gap_of(100))])
        self.assertEqual(result.releases[0].time_int, 5000 + STALE_LIMIT + 100)


class LineFormat(unittest.TestCase):

    def test_round_trip(self):
        items = periodic(0, 0, 84, 30, length=64) + periodic(1, 42 * 84, 9300, 3, length=9216, address=0x800000)
        result = Engine(start_delay=0, window=1 << 20).run(items)
        words, base = line_words(result.starts)
        frames = decode_line(words, base)
        self.assertEqual(len(frames), len(result.starts))
        for frame, item in zip(frames, result.starts):
            descriptor = item.release.descriptor
            self.assertEqual(frame["start"], item.start)
            self.assertEqual(frame["end"], item.end)
            self.assertEqual(bytes(frame["data"]), frame_bytes(descriptor.address, descriptor.length))

    def test_decoder_catches_a_missing_terminate(self):
        engine = Engine(start_delay=0)
        result = engine.run(datasheet_example())
        words, base = line_words(result.starts)
        flat = [byte for word in words for byte in word]
        end = result.starts[1].end - base
        flat[end] = (0x07, 1)
        broken = [flat[64 * k:64 * k + 64] for k in range(len(words))]
        with self.assertRaises(ValueError):
            decode_line(broken, base)


if __name__ == "__main__":
    unittest.main(verbosity=2)
