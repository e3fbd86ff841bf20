import filecmp
import math
import sys
import tempfile
import unittest
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_cases, gen_unpack_table, jtl_model as jtl  # noqa: E402

SUMMARY = {
    "combinations": 8192,
    "no packing": 3305,
    "F above 256": 524,
    "frame formats": 4363,
    "no legal K": 362,
    "refused by staging": 2657,
    "legal formats": 1344,
    "legal tail formats": 203,
    "legal modes": 9180,
    "legal tail modes": 1009,
}

COVERAGE = {40: 8857, 44: 9036, 48: 9131, 52: 9151, 56: 9157, 60: 9177, 64: 9179}

SAMPLE_SIZE = 300


def spread_sample(modes, count):
    groups = defaultdict(list)
    for mode in modes:
        groups[(mode.format.L, mode.format.NP, mode.format.packing)].append(mode)
    quota = math.ceil(count / len(groups))
    picked = []
    for key in sorted(groups):
        members = groups[key]
        step = max(1, len(members) // quota)
        picked += members[::step][:quota]
    chosen = set(picked)
    rest = [mode for mode in modes if mode not in chosen]
    if len(picked) < count:
        step = max(1, len(rest) // (count - len(picked)))
        picked += rest[::step][:count - len(picked)]
    return picked


class EnumerationTest(unittest.TestCase):

    def test_counts(self):
        self.assertEqual(jtl.enumerate_modes().summary(), SUMMARY)

    def test_lead_bound(self):
        leads = []
        for mode in jtl.enumerate_modes().modes:
            fmt = mode.format
            smallest = math.ceil(3 * fmt.NP / (4 * fmt.L)) - 1
            self.assertGreaterEqual(mode.lead, smallest, str(mode))
            if not fmt.n:
                self.assertEqual(mode.lead, smallest, str(mode))
            self.assertIn(mode.lead, range(jtl.LEAD_LIMIT + 1), str(mode))
            leads.append(mode.lead)
        self.assertEqual((min(leads), max(leads)), (1, jtl.LEAD_LIMIT))

    def test_advance_and_depth_bounds(self):
        for mode in jtl.enumerate_modes().modes:
            self.assertLessEqual(max(mode.advance), jtl.ADVANCE_LIMIT, str(mode))
            self.assertLessEqual(max(mode.staging.depth), jtl.STAGING_DEPTH, str(mode))

    def test_advance_six_refused(self):
        fmt = jtl.frame_format(4, 8, 8, 16)
        self.assertEqual(fmt.F, 32)
        refused = dict(jtl.enumerate_modes().refused)
        self.assertIn("needs advance 6", refused[fmt])
        self.assertEqual(max(jtl.staging(4, 32, fmt.k_values()[0]).advance), 6)
        with self.assertRaises(jtl.ModeError):
            jtl.make_mode(4, 8, 8, 16)

    def test_five_words_refused(self):
        fmt = jtl.frame_format(8, 12, 5, 16)
        self.assertEqual(fmt.F, 15)
        refused = dict(jtl.enumerate_modes().refused)
        self.assertIn("spans 5 words", refused[fmt])
        with self.assertRaises(jtl.ModeError):
            jtl.make_mode(8, 12, 5, 16)

    def test_no_legal_k(self):
        fmt = jtl.frame_format(1, 5, 5, 16)
        self.assertEqual(fmt.F, 50)
        self.assertEqual(fmt.k_values(), [])
        self.assertIn(fmt, jtl.enumerate_modes().no_k)
        with self.assertRaises(jtl.ModeError):
            jtl.make_mode(1, 5, 5, 16)

    def test_named_case_parameters(self):
        modes = {entry.name: entry.mode for entry in gen_cases.CASES}
        self.assertEqual(modes["l1_m2_np16"].lead, 11)
        self.assertEqual(modes["l8_m16_np12"].advance, (1, 1, 1, 1, 1, 0, 0, 0))
        self.assertEqual(modes["f16_adv3"].format.F, 16)
        self.assertEqual(max(modes["f16_adv3"].advance), 3)
        self.assertEqual(modes["tail_l8_np12"].format.n, 1)
        self.assertEqual(modes["tail_l2_n3"].format.n, 3)
        self.assertEqual(modes["l1_m1_np12"].K, 12)
        self.assertEqual(modes["l2_k18"].W, 36)

    def test_registers(self):
        registers = jtl.register_values(gen_cases.case("map_l4").mode)
        self.assertEqual(registers, {
            "MODE_FRAME": 0x00030103,
            "MODE_MULTIFRAME": 0x02000617,
            "MODE_TAIL": 0,
            "MODE_LANES": 0x80000157,
            "MODE_ADVANCE": 0,
            "MODE_WINDOW": 1,
        })
        registers = jtl.register_values(gen_cases.case("l8_m16_np12").mode)
        self.assertEqual(registers["MODE_ADVANCE"], 0x0155)
        self.assertEqual(registers["MODE_FRAME"], 0x00020007)


class PackingTest(unittest.TestCase):

    def test_exact_twelve_bit(self):
        mode = jtl.make_mode(1, 1, 2, 12)
        samples = [0x123, 0x456, 0x789, 0xABC] + [0] * 20
        lanes = jtl.pack_multiframe(mode, samples)
        self.assertEqual(lanes[0][:2], [0x12345678, 0x9ABC0000])
        rows = jtl.expected_rows(mode, samples)
        self.assertEqual(rows[0] & 0xFFFF_FFFF_FFFF_FFFF, 0xABC0_7890_4560_1230)

    def test_tail_nibble(self):
        mode = jtl.make_mode(8, 8, 1, 12, K=24)
        samples = [0x100 + index for index in range(mode.K * 8)]
        lanes = jtl.pack_multiframe(mode, samples)
        self.assertEqual(lanes[0][0], 0x1000_1080)
        self.assertEqual(lanes[3][1], 0x1130_11B0)
        self.assertEqual(jtl.direct_rows(mode, lanes), jtl.expected_rows(mode, samples))

    def test_tail_nibble_every_third_sample(self):
        mode = jtl.make_mode(2, 6, 1, 12)
        samples = [0x123, 0x456, 0x789, 0xABC, 0xDEF, 0x111,
                   0x222, 0x333, 0x444, 0x555, 0x666, 0x777] + [0] * 12
        lanes = jtl.pack_multiframe(mode, samples)
        self.assertEqual(lanes[0][:2], [0x1234_5678, 0x9022_2333])
        self.assertEqual(lanes[1][:2], [0xABCD_EF11, 0x1055_5666])
        self.assertEqual([row.end_octet for row in mode.rows], [40])

    def test_tail_bits_must_be_zero(self):
        mode = jtl.make_mode(8, 8, 1, 12, K=24)
        lanes = jtl.pack_multiframe(mode, [0] * (mode.K * 8))
        lanes[2][0] |= 1 << 16
        with self.assertRaises(jtl.ScheduleError):
            jtl.direct_rows(mode, lanes)


class ScheduleTest(unittest.TestCase):

    def test_sample_of_modes(self):
        modes = spread_sample(jtl.enumerate_modes().modes, SAMPLE_SIZE)
        self.assertGreaterEqual(len(modes), SAMPLE_SIZE)
        for key in {(mode.format.L, mode.format.NP, mode.format.packing) for mode in jtl.enumerate_modes().modes}:
            self.assertTrue(any((mode.format.L, mode.format.NP, mode.format.packing) == key for mode in modes))
        for index, mode in enumerate(modes):
            mode = jtl.shuffled(mode, index)
            with self.subTest(mode=str(mode)):
                jtl.check_mode(mode, seed=index, multiframes=2, arrival=jtl.random_arrival(mode, index))

    def test_named_cases(self):
        table = jtl.candidate_table()
        for entry in gen_cases.CASES:
            mode = entry.mode
            with self.subTest(case=entry.name):
                self.assertTrue(table.covers(mode, jtl.SOURCES_MIN))
                result = jtl.check_mode(mode, entry.samples(), candidates=table, sources=jtl.SOURCES_MIN)
                self.assertEqual(result.rows, entry.multiframes * mode.rows_per_multiframe)

    def test_arrival_window(self):
        mode = gen_cases.case("l8_m16_np12").mode
        earliest, latest = mode.arrival_window(0)
        self.assertEqual((earliest, latest), (6 - 1 - 1 - 8, 6 - 1 - 1 - 1))
        for cycle in (earliest, latest):
            arrival = jtl.default_arrival(mode)
            arrival[0] = cycle
            jtl.check_mode(mode, multiframes=3, arrival=arrival)
        for cycle in (earliest - 1, latest + 1):
            arrival = jtl.default_arrival(mode)
            arrival[0] = cycle
            with self.assertRaises(jtl.ScheduleError):
                jtl.check_mode(mode, multiframes=3, arrival=arrival)

    def test_uncovered_mode_needs_more_sources(self):
        mode = jtl.make_mode(5, 5, 5, 12, K=24)
        table = jtl.candidate_table()
        self.assertFalse(table.covers(mode, 48))
        with self.assertRaises(jtl.ScheduleError):
            jtl.check_mode(mode, multiframes=1, candidates=table, sources=48)
        jtl.check_mode(mode, multiframes=1, candidates=table, sources=64)

    def test_mode_changes(self):
        margins = {("l2_k24", "l2_k18"): 45, ("l8_m8_np16", "l8_m16_np12"): 9,
                   ("l1_f16_k30", "l1_f2_k24"): 25, ("l8_m8_np16", "l8_m8_s2_np12"): 7}
        for (old, new), margin in margins.items():
            change = jtl.check_mode_change(gen_cases.case(old).mode, gen_cases.case(new).mode)
            self.assertEqual((change.holds, change.margin), (True, margin), f"{old} -> {new}")
        old = gen_cases.case("l8_m8_np16").mode
        new = gen_cases.case("l8_m16_np12").mode
        change = jtl.check_mode_change(old, new, empty_multiframes=0)
        self.assertFalse(change.holds)
        later = jtl.Mode(old.format, old.K, old.lane_map, old.RBD - 5)
        self.assertEqual(jtl.check_mode_change(later, new).margin, 14)


class CandidateTest(unittest.TestCase):

    def test_list_order(self):
        table = jtl.candidate_table()
        exact = [set() for _ in range(jtl.SLOTS)]
        for mode in jtl.enumerate_modes().modes:
            if mode.format.n:
                continue
            for row in mode.rows:
                for slot, position in enumerate(row.positions):
                    exact[slot].add(position)
        for slot, entries in enumerate(table.lists):
            self.assertLessEqual(len(entries), jtl.CANDIDATE_SLOTS)
            self.assertEqual(len(set(entries)), len(entries))
            self.assertEqual(list(entries[:len(exact[slot])]), sorted(exact[slot]))
            self.assertTrue(all(1 <= position <= jtl.WINDOW_NIBBLES for position in entries))

    def test_coverage(self):
        table = jtl.candidate_table()
        counts = {sources: len(table.coverage(sources)) for sources in COVERAGE}
        self.assertEqual(counts, COVERAGE)
        for mode in jtl.enumerate_modes().modes:
            if not mode.format.n:
                self.assertTrue(table.covers(mode, jtl.SOURCES_MIN), str(mode))
        self.assertEqual(max(len(entries) for entries in table.needed), 65)


class GeneratedFilesTest(unittest.TestCase):

    def test_unpack_table_is_current(self):
        committed = ROOT / "rtl" / "jtl_unpack_table_pkg.sv"
        with tempfile.TemporaryDirectory() as folder:
            fresh = gen_unpack_table.generate(Path(folder) / committed.name)
            self.assertTrue(committed.is_file(), f"{committed} missing")
            self.assertEqual(committed.read_text(), fresh.read_text())

    def test_cases_are_current(self):
        committed = ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            written = gen_cases.generate(folder)
            for path in written:
                relative = path.relative_to(folder)
                with self.subTest(file=str(relative)):
                    self.assertTrue((committed / relative).is_file(), f"{relative} missing")
                    self.assertTrue(filecmp.cmp(path, committed / relative, shallow=False),
                                    f"{relative} differs")
            for entry in gen_cases.CASES:
                names = sorted(path.name for path in (committed / entry.name).iterdir())
                self.assertEqual(names, ["lanes.hex", "mode.hex", "rows.hex"], entry.name)


if __name__ == "__main__":
    unittest.main()
