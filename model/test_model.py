# Self-test of the reference model
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cep_model  # noqa: E402
from cep_model import RUN_SLOTS, Block, request_word, slot_hash  # noqa: E402

ALL = 0x600


def key_in(engine, slot, salt=0):
    """Return a key of the given engine and slot (bank * 256 + row)."""
    h = ((slot & 0xFF) << 3) | ((slot >> 8) << 2) | engine
    middle = salt & 0x7FF
    high = (salt >> 11) & 0x3FF
    low = h ^ middle ^ high
    key = low | (middle << 11) | (high << 22)
    assert slot_hash(key) == (engine, slot)
    return key


def configure(block, ps=None, transitions=None, accept=0, window=1000):
    for p, states in (ps or {}).items():
        block.write(ALL + p, mask_of(states))
    for s, states in (transitions or {}).items():
        block.write(ALL + 0x10 + s, mask_of(states))
    block.write(ALL + 0x20, mask_of(accept) if isinstance(accept, (list, tuple)) else accept)
    block.write(ALL + 0x21, window)


def mask_of(states):
    value = 0
    for s in states:
        value |= 1 << s
    return value


def unit_equal(block, u, field, value, mask=0xFFFFFFFF):
    base = 0x100 + 8 * u
    block.write(base + 0, field | 0x100)
    block.write(base + 1, mask)
    block.write(base + 2, value)


def attrs(a0=0):
    return (a0, 0, 0, 0, 0, 0)


def summary(records):
    return [(r.state, r.start, r.count) for r in records]


class HashTest(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(slot_hash(0), (0, 0))
        self.assertEqual(slot_hash(1), (1, 0))
        self.assertEqual(slot_hash(4), (0, 256))
        self.assertEqual(slot_hash(8), (0, 1))
        self.assertEqual(slot_hash(1 << 11), (1, 0))
        self.assertEqual(slot_hash(1 << 22), (1, 0))
        self.assertEqual(slot_hash(1 << 31), (0, 64))
        self.assertEqual(slot_hash(0xFFFFFFFF), (3, 256 + 0x7F))


class PredicateTest(unittest.TestCase):
    def test_masked_compare_and_range(self):
        block = Block()
        # unit 0 tests the low byte of attribute 3
        block.write(0x100, 5 | 0x100)
        block.write(0x101, 0xFF)
        block.write(0x102, 0x5A)
        # unit 1: timestamp in [10, 20]
        block.write(0x108, 1 | 0x200)
        block.write(0x10B, 10)
        block.write(0x10C, 20)
        # unit 2: both tests, no test on unit 3
        block.write(0x110, 0 | 0x300)
        block.write(0x111, 0x1)
        block.write(0x112, 0x1)
        block.write(0x113, 0x100)
        block.write(0x114, 0x1FF)
        block.write(0x118, 0x0)
        self.assertEqual(block.vector([0, 9, 0, 0, 0, 0x125A, 0, 0]), 0b0001)
        self.assertEqual(block.vector([0, 10, 0, 0, 0, 0x5B, 0, 0]), 0b0010)
        self.assertEqual(block.vector([0, 20, 0, 0, 0, 0, 0, 0]), 0b0010)
        self.assertEqual(block.vector([0, 21, 0, 0, 0, 0, 0, 0]), 0b0000)
        self.assertEqual(block.vector([0x101, 0, 0, 0, 0, 0, 0, 0]), 0b0100)
        self.assertEqual(block.vector([0x100, 0, 0, 0, 0, 0, 0, 0]), 0b0000)
        self.assertEqual(block.vector([0x201, 0, 0, 0, 0, 0, 0, 0]), 0b0000)


class MatchTest(unittest.TestCase):
    def setUp(self):
        self.block = Block()
        # predicate p is true when attribute 0 bit p is set
        for p in range(8):
            unit_equal(self.block, p, 2, 1 << p, 1 << p)

    def event(self, key, time, predicates):
        a0 = mask_of(predicates)
        return self.block.event(key, time, attrs(a0))

    def test_shared_first_predicate(self):
        # A then B in states 1 to 2, A then C in states 3 to 4 (design review R2)
        configure(self.block, ps={0: [1, 3], 1: [2], 2: [4]},
                  transitions={0: [1, 3], 1: [2], 3: [4]}, accept=[2, 4])
        self.assertEqual(self.event(7, 100, [0]), [])
        self.assertEqual(summary(self.event(7, 110, [2])), [(4, 100, 0)])
        self.assertEqual(self.event(9, 120, [0]), [])
        self.assertEqual(summary(self.event(9, 130, [1])), [(2, 120, 0)])

    def test_overlapping_kleene(self):
        # A B* C with one event satisfying both B and C (design review R2)
        configure(self.block, ps={0: [1], 1: [1], 2: [2]},
                  transitions={0: [1], 1: [1, 2]}, accept=[2])
        self.assertEqual(self.event(5, 10, [0]), [])
        self.assertEqual(self.event(5, 20, [1]), [])
        self.assertEqual(summary(self.event(5, 30, [1, 2])), [(2, 10, 0)])

    def test_repeat_on_accepting_state(self):
        # A B+ with B accepting gives counts 0, 1 and 2 (design review R4)
        configure(self.block, ps={0: [1], 1: [2]},
                  transitions={0: [1], 1: [2], 2: [2]}, accept=[2])
        self.event(3, 100, [0])
        found = []
        for time in (110, 120, 130):
            found += summary(self.event(3, time, [1]))
        self.assertEqual(found, [(2, 100, 0), (2, 100, 1), (2, 100, 2)])

    def test_two_accepts_on_one_event(self):
        # runs from t = 10 and t = 20 accept on one event (design review R5)
        configure(self.block, ps={0: [1], 1: [3], 2: [2, 4]},
                  transitions={0: [1, 3], 1: [2], 3: [4]}, accept=[2, 4])
        self.event(11, 10, [0])
        self.event(11, 20, [1])
        self.assertEqual(summary(self.event(11, 30, [2])), [(2, 10, 0), (4, 20, 0)])

    def kept_run_case(self, block):
        configure(block, ps={0: [1], 1: [2]},
                  transitions={0: [1], 1: [2], 2: [3]}, accept=[2])
        found = []
        for time, predicate in ((100, 0), (150, 1), (200, 0), (250, 1)):
            found.append(summary(block.event(21, time, attrs(1 << predicate))))
        engine, slot = slot_hash(21)
        stored = [(r.state, r.start, r.count) for r in block.engines[engine].stacks[slot].runs]
        return found, stored

    def test_kept_run_survives_merge(self):
        found, stored = self.kept_run_case(self.block)
        self.assertEqual(found, [[], [(2, 100, 0)], [], [(2, 200, 0)]])
        self.assertEqual(stored, [(2, 100, 0)])

    def test_wrong_variant_is_caught(self):
        # without the kept-run merge the arrival from t = 200 replaces the run from t = 100
        block = Block(merge_kept=False)
        for p in range(8):
            unit_equal(block, p, 2, 1 << p, 1 << p)
        found, stored = self.kept_run_case(block)
        with self.assertRaises(AssertionError):
            self.assertEqual(stored, [(2, 100, 0)])

    def test_merge_ties(self):
        # equal ages: the lower run slot wins, a new run loses
        configure(self.block, ps={0: [1, 2], 1: [3]},
                  transitions={0: [1, 2, 3], 1: [3], 2: [3], 3: [3]}, accept=[3], window=500)
        self.event(40, 100, [0])
        # runs in 2 (slot 0) and 1 (slot 1), both from t = 100; the new run in 3 loses
        self.assertEqual(summary(self.event(40, 100, [1])), [(3, 100, 0)])
        engine, slot = slot_hash(40)
        runs = self.block.engines[engine].stacks[slot].runs
        self.assertEqual([(r.state, r.start) for r in runs], [(3, 100)])

    def test_expiry_and_epoch(self):
        configure(self.block, ps={0: [1], 1: [2]}, transitions={0: [1], 1: [2]},
                  accept=[2], window=1000)
        # a jump past 65,536 aliases to an age of 200 (design review R3)
        self.event(50, 5000, [0])
        self.assertEqual(self.event(50, 5000 + 65536 + 200, [1]), [])
        # age equal to the window is live, one more is not
        self.event(51, 80000, [0])
        self.assertEqual(summary(self.event(51, 81000, [1])), [(2, 80000 & 0xFFFF, 0)])
        self.event(52, 82000, [0])
        self.assertEqual(self.event(52, 83001, [1]), [])

    def test_epoch_previous_half(self):
        configure(self.block, ps={0: [1], 1: [2]}, transitions={0: [1], 1: [2]},
                  accept=[2], window=30000)
        # the quiet key from t = 0 is two halves old at t = 66,000
        self.event(60, 0, [0])
        self.event(61, 30000, [])
        self.event(62, 60000, [])
        self.assertEqual(self.event(60, 66000, [1]), [])
        # written in the previous half with start[15] unlike t[15]: still live
        self.event(63, 40000, [0])
        self.assertEqual(summary(self.event(63, 66000, [1])), [(2, 40000, 0)])

    def test_largest_window(self):
        configure(self.block, ps={0: [1], 1: [2]}, transitions={0: [1], 1: [2]},
                  accept=[2], window=32767)
        self.event(70, 70000, [0])
        self.assertEqual(summary(self.event(70, 70000 + 32767, [1])), [(2, 70000 & 0xFFFF, 0)])
        self.event(71, 103000, [0])
        self.assertEqual(self.event(71, 103000 + 32768, [1]), [])

    def test_eviction_and_takeover(self):
        configure(self.block, ps={0: [1], 1: [2]}, transitions={0: [1], 1: [2]},
                  accept=[2], window=1000)
        first = key_in(2, 77, 1)
        second = key_in(2, 77, 2)
        engine = self.block.engines[2]
        self.event(first, 100, [0])
        self.event(second, 200, [0])
        self.assertEqual(engine.evictions, 1)
        self.assertEqual(self.event(first, 300, [1]), [])
        self.assertEqual(engine.evictions, 2)
        # an empty stack, then an expired run, are taken over silently
        self.event(second, 400, [0])
        self.assertEqual(engine.evictions, 2)
        self.event(first, 2000, [0])
        self.assertEqual(engine.evictions, 2)

    def test_more_survivors_than_slots(self):
        every = list(range(1, 16))
        configure(self.block, ps={0: every}, transitions={0: every, **{s: [s] for s in every}},
                  accept=every, window=1000)
        records = self.event(90, 10, [0])
        self.assertEqual([r.state for r in records], every)
        engine, slot = slot_hash(90)
        self.assertEqual(self.block.engines[engine].dropped, 15 - RUN_SLOTS)
        runs = self.block.engines[engine].stacks[slot].runs
        self.assertEqual([r.state for r in runs], list(range(15, 15 - RUN_SLOTS, -1)))
        records = self.event(90, 20, [0])
        self.assertEqual(summary(records)[0], (1, 20, 0))
        self.assertEqual(summary(records)[-1], (15, 10, 1))
        self.assertEqual(self.block.engines[engine].dropped, 2 * (15 - RUN_SLOTS))

    def test_count_saturates(self):
        configure(self.block, ps={0: [1]}, transitions={0: [1], 1: [1]}, accept=[1], window=32767)
        counts = [self.event(95, 100 + n, [0])[0].count for n in range(300)]
        self.assertEqual(counts[:3], [0, 1, 2])
        self.assertEqual(counts[255], 255)
        self.assertEqual(counts[299], 255)


class RegisterTest(unittest.TestCase):
    def answer(self, block, address, data=0, write=False, in_reset=False):
        word = block.ring(request_word(address, data, write), in_reset)
        return word & 0xFFFFFFFF, (word >> 44) & 0x3

    def test_map(self):
        block = Block()
        self.assertEqual(self.answer(block, 0x000), (0x43455001, 0))
        self.assertEqual(self.answer(block, 0x003), (0, 2))
        self.assertEqual(self.answer(block, 0x105), (0, 2))
        self.assertEqual(self.answer(block, 0x180), (0, 2))
        self.assertEqual(self.answer(block, 0x222), (0, 2))
        self.assertEqual(self.answer(block, 0x700), (0, 2))
        self.assertEqual(self.answer(block, 0x100, 0xFFFFFFFF, True), (0, 0))
        self.assertEqual(self.answer(block, 0x100), (0x307, 0))
        self.assertEqual(self.answer(block, 0x621, 0xFFFFFFFF, True), (0, 0))
        self.assertEqual(self.answer(block, 0x521), (0x7FFF, 0))
        self.assertEqual(self.answer(block, 0x220, 0xFFFF, True), (0, 0))
        self.assertEqual(self.answer(block, 0x620), (0xFFFE, 0))
        self.assertEqual(self.answer(block, 0x320), (0, 0))
        self.assertEqual(self.answer(block, 0x000, 5, True), (0, 0))
        self.assertEqual(self.answer(block, 0x000), (0x43455001, 0))
        self.assertEqual(self.answer(block, 0x210, 1, True, in_reset=True), (0, 1))
        self.assertEqual(self.answer(block, 0x210), (0, 0))

    def test_reset_clears(self):
        block = Block()
        block.write(0x600, 0x2)
        block.write(0x108, 0x101)
        block.event(1, 10)
        block.reset()
        self.assertEqual(block.read(0x200), 0)
        self.assertEqual(block.read(0x108), 0)
        self.assertEqual(block.read(0x001), 0)


class CapTest(unittest.TestCase):
    """Revision B: a run at a nonzero cap makes no repeat."""

    def setUp(self):
        self.block = self.new_block()

    @staticmethod
    def new_block():
        block = Block(repeat_cap=True)
        for p in range(8):
            unit_equal(block, p, 2, 1 << p, 1 << p)
        return block

    def event(self, key, time, predicates):
        return self.block.event(key, time, attrs(mask_of(predicates)))

    def stored(self, key):
        engine, slot = slot_hash(key)
        return [(r.state, r.start, r.count) for r in self.block.engines[engine].stacks[slot].runs]

    def hot_key_counts(self, block, cap, events):
        configure(block, ps={0: [1]}, transitions={0: [1], 1: [1]}, accept=[1], window=32767)
        block.write(ALL + 0x21, (cap << 24) | 32767)
        return [summary(block.event(95, 100 + n, attrs(1)))[0] for n in range(events)]

    def test_cap_stops_repeat(self):
        # the run stops at count 5 and is kept, and each later event records its new run
        found = self.hot_key_counts(self.block, 5, 9)
        self.assertEqual([count for _, _, count in found], [0, 1, 2, 3, 4, 5, 0, 0, 0])
        self.assertEqual(found[7], (1, 107, 0))
        self.assertEqual(self.stored(95), [(1, 100, 5)])

    def test_cap_of_one(self):
        found = self.hot_key_counts(self.block, 1, 4)
        self.assertEqual(found, [(1, 100, 0), (1, 100, 1), (1, 102, 0), (1, 103, 0)])

    def test_cap_255_against_saturation(self):
        capped = self.hot_key_counts(self.block, 255, 260)
        uncapped = self.hot_key_counts(self.new_block(), 0, 260)
        self.assertEqual(capped[:256], uncapped[:256])
        self.assertEqual(capped[255], (1, 100, 255))
        self.assertEqual(capped[256:], [(1, 356 + n, 0) for n in range(4)])
        self.assertEqual(uncapped[256:], [(1, 100, 255)] * 4)

    def test_capped_run_moves_on(self):
        # a run at its cap leaves state 1 for state 2 and does not repeat, so state 1 takes the new run
        configure(self.block, ps={0: [1], 1: [2]}, transitions={0: [1], 1: [1, 2], 2: [2]},
                  accept=[1, 2], window=1000)
        self.block.write(ALL + 0x21, (2 << 24) | 1000)
        self.event(30, 10, [0])
        self.event(30, 20, [0])
        self.event(30, 30, [0])
        self.assertEqual(self.stored(30), [(1, 10, 2)])
        self.assertEqual(summary(self.event(30, 40, [0, 1])), [(1, 40, 0), (2, 10, 0)])
        self.assertEqual(self.stored(30), [(2, 10, 0), (1, 40, 0)])

    def test_capped_run_returns_to_state_zero(self):
        # an arrival in state 0 ends a run at its cap, with or without its repeat in the enabled set
        for exit_states, expected in (([0, 1], [(2, 13, 0)]), ([0], [])):
            block = self.new_block()
            configure(block, ps={0: [1], 1: [0], 2: [2], 3: exit_states}, transitions={0: [1], 1: [0, 1, 2]},
                      accept=[2], window=32767)
            block.write(ALL + 0x21, (2 << 24) | 32767)
            for time in (10, 11, 12):
                block.event(41, time, attrs(1))
            self.assertEqual(block.engines[slot_hash(41)[0]].stacks[slot_hash(41)[1]].runs[0].count, 2)
            block.event(41, 13, attrs(1 << 3))
            self.assertEqual(summary(block.event(41, 14, attrs(1 << 2))), expected)

    def test_lowered_cap(self):
        # a cap lowered below a run's count stops the run at its next event
        found = self.hot_key_counts(self.block, 0, 11)
        self.assertEqual(found[10], (1, 100, 10))
        self.block.write(0x200 + 0x100 * slot_hash(95)[0] + 0x21, (3 << 24) | 32767)
        self.assertEqual(summary(self.event(95, 200, [0])), [(1, 200, 0)])
        self.assertEqual(self.stored(95), [(1, 100, 10)])

    def test_register_and_reset(self):
        block = Block(repeat_cap=True)
        block.write(0x221, 0x05000100)
        self.assertEqual(block.read(0x221), 0x05000100)
        self.assertEqual(block.engines[0].cap, 5)
        block.reset()
        self.assertEqual(block.read(0x221), 0)
        revision_a = Block()
        revision_a.write(0x221, 0x05000100)
        self.assertEqual(revision_a.read(0x221), 0x100)
        self.assertEqual(revision_a.engines[0].cap, 0)


class DropPeakTest(unittest.TestCase):
    """Revision C: DROP_PEAK holds the most runs that one event dropped since the last core reset."""

    def setUp(self):
        self.block = Block(repeat_cap=True, drop_peak=True)
        every = list(range(1, 16))
        # predicate p enables state p + 1 alone, and every state starts a run and repeats
        for p in range(15):
            unit_equal(self.block, p, 2, 1 << p, 1 << p)
        configure(self.block, ps={p: [p + 1] for p in range(15)},
                  transitions={0: every, **{s: [s] for s in every}}, accept=[15], window=1000)
        self.salt = 0

    def drop(self, engine, count, time=100):
        # a new key sees an empty stack, so RUN_SLOTS + count states drop count runs
        self.salt += 1
        key = key_in(engine, 30 + self.salt, self.salt)
        self.block.event(key, time, attrs((1 << (RUN_SLOTS + count)) - 1))

    def answer(self, address, data=0, write=False, in_reset=False):
        word = self.block.ring(request_word(address, data, write), in_reset)
        return word & 0xFFFFFFFF, (word >> 44) & 0x3

    def test_peak_never_falls(self):
        peaks = []
        for count in (3, 1, 5, 0, 4, 9, 8):
            self.drop(1, count)
            peaks.append(self.answer(0x334))
        self.assertEqual([data for data, _ in peaks], [3, 3, 5, 5, 5, 9, 9])
        self.assertEqual({status for _, status in peaks}, {0})
        self.assertEqual(self.block.read(0x333), 30)

    def test_engines_apart_and_broadcast(self):
        for engine, count in enumerate((2, 7, 0, 9)):
            self.drop(engine, count)
        self.assertEqual([self.block.read(0x234 + 0x100 * e) for e in range(4)], [2, 7, 0, 9])
        self.assertEqual(self.answer(0x634), (2, 0))

    def test_write_changes_nothing(self):
        self.drop(0, 6)
        self.assertEqual(self.answer(0x234, 0xF, True), (0, 0))
        self.assertEqual(self.answer(0x634, 0, True), (0, 0))
        self.assertEqual(self.answer(0x234), (6, 0))
        self.assertEqual(self.answer(0x234, 1, True, in_reset=True), (0, 1))

    def test_neighbours_answer_status_2(self):
        for address in (0x235, 0x236, 0x237, 0x238, 0x23C, 0x23F, 0x224, 0x274, 0x2B4, 0x635, 0x63F):
            self.assertEqual(self.answer(address), (0, 2), hex(address))
            self.assertEqual(self.answer(address, 1, True), (0, 2), hex(address))

    def test_core_reset_clears(self):
        self.drop(2, 5)
        self.block.reset()
        self.assertEqual(self.block.read(0x434), 0)
        self.assertEqual(self.block.read(0x433), 0)

    def test_earlier_revisions(self):
        for block in (Block(), Block(repeat_cap=True)):
            self.assertEqual(self.answer_of(block, 0x234), (0, 2))
            self.assertEqual(self.answer_of(block, 0x634, 1, True), (0, 2))

    @staticmethod
    def answer_of(block, address, data=0, write=False):
        word = block.ring(request_word(address, data, write))
        return word & 0xFFFFFFFF, (word >> 44) & 0x3


class FullTimeTest(unittest.TestCase):
    """The epoch rule gives the same records as ages taken on full timestamps."""

    def full_time_records(self, block, events):
        # a plain model that keeps whole timestamps, for comparison only
        stacks = {}
        found = []
        for key, time, a0 in events:
            engine_number, slot = slot_hash(key)
            engine = block.engines[engine_number]
            vector = block.vector([key, time, a0, 0, 0, 0, 0, 0])
            enabled = 0
            for p in range(16):
                if (vector >> p) & 1:
                    enabled |= engine.ps[p]
            stored_key, runs = stacks.get((engine_number, slot), (0, []))
            live = [(i, r) for i, r in enumerate(runs) if time - r[1] <= engine.window]
            if stored_key != key:
                live = []
            arrivals = {}
            kept = {}
            for i, (state, start, count) in live:
                targets = engine.transitions[state] & enabled
                if not targets:
                    kept[state] = (-(time - start), 0, i, start, count)
                for j in range(1, 16):
                    if (targets >> j) & 1:
                        repeat = min(count + 1, 255) if j == state else 0
                        arrivals.setdefault(j, []).append((-(time - start), 0, i, start, repeat))
            for j in range(1, 16):
                if (engine.transitions[0] & enabled) >> j & 1:
                    arrivals.setdefault(j, []).append((0, 1, 8, time, 0))
            survivors = []
            for j in range(1, 16):
                candidates = arrivals.get(j, []) + ([kept[j]] if j in kept else [])
                if not candidates:
                    continue
                best = min(candidates)
                if (engine.accept >> j) & 1 and arrivals.get(j):
                    oldest = min(arrivals[j])
                    found.append((key, time, j, oldest[3] & 0xFFFF, oldest[4]))
                if engine.transitions[j]:
                    survivors.append((j, best[3], best[4]))
            survivors.sort(key=lambda run: -run[0])
            stacks[(engine_number, slot)] = (key, survivors[:8])
        return found

    def test_random_gaps(self):
        generator = random.Random(7)
        for trial in range(20):
            block = Block()
            for p in range(4):
                unit_equal(block, p, 2, 1 << p, 1 << p)
            configure(block, ps={0: [1], 1: [2], 2: [2, 3], 3: [4]},
                      transitions={0: [1, 3], 1: [1, 2], 2: [2], 3: [4]},
                      accept=[2, 4], window=generator.choice([100, 5000, 30000, 32767]))
            keys = [key_in(0, 5, salt) for salt in range(3)] + [key_in(0, 6, 9)]
            time = generator.randrange(1 << 20)
            events = []
            for _ in range(400):
                time += generator.choice([0, 1, 50, 900, 4000, 20000, 32767, 32768, 40000, 65536, 70000])
                events.append((generator.choice(keys), time, generator.randrange(16)))
            expected = self.full_time_records(block, events)
            seen = []
            for key, time, a0 in events:
                for r in block.event(key, time, attrs(a0)):
                    seen.append((r.key, r.time, r.state, r.start, r.count))
            self.assertEqual(seen, expected, "trial %d" % trial)


if __name__ == "__main__":
    unittest.main()
