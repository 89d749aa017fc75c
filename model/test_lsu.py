import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import lsu

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def responses(name):
    unit = lsu.run_case((CASES / name).read_text().splitlines())
    return [line for line in unit.output if not line.startswith(("evict", "fill"))]


class HandChecked(unittest.TestCase):
    def test_forward_youngest(self):
        self.assertEqual(responses("forward_youngest.txt"), [
            "resp 0 00000000000000000706ddccbbaa2211 1",
            "resp 1 ffffffffffffffffffffffffffffaa22 1",
            "resp 2 0000000000000000000000000706ddcc 1",
        ])

    def test_line_crossing(self):
        self.assertEqual(responses("line_crossing.txt"), [
            "resp 3 2928272625242322bbaa171615141312 2",
            "resp 4 ffffffffffffffffffffffffffbbaa17 2",
        ])

    def test_forward_lane_halves(self):
        self.assertEqual(responses("forward_lane_halves.txt"), [
            "resp 0 b6b5d1d0b2b1b0181716a5a4c1c0a1a0 1",
            "resp 1 47464544e3e28786858491903b3a3938 2",
            "resp 2 b6b5d1d0b2b1b0181716a5a4c1c0a1a0 1",
            "resp 3 47464544e3e28786858491903b3a3938 2",
        ])

    def test_drain_meets_fill(self):
        self.assertEqual(responses("drain_meets_fill.txt")[3:5], [
            "resp 3 27262524232221201716151413121110 1",
            "resp 4 8f8e8d8c8b8a89888786858483828180 2",
        ])

    def test_page_crossing(self):
        self.assertEqual(responses("page_crossing.txt"), [
            "resp 2 0000000000000000f3f2f1f007060504 2",
            "resp 3 00000000000000000000000000004433 1",
            "resp 7 0000000000000000f3f2443322110504 2",
        ])

    def test_core_reset(self):
        self.assertEqual(responses("reset_core_mid_traffic.txt"), [
            "resp 0 00000000000000000000000044ccbbaa 1",
            "resp 1 000000000000000000000000443322aa 1",
        ])

    def test_registers(self):
        self.assertEqual(responses("registers.txt"), [
            "read 00 4c535502",
            "read 04 00000000",
            "read 08 00000000",
            "read 04 00000002",
            "read 04 00000006",
            "read 08 00000000",
            "read 08 00000001",
            "read 04 00000006",
            "read 0c 00000000",
            "read 00 4c535502",
            "read 08 00000001",
            "read 04 00000006",
            "read 08 00000001",
            "read 04 00000000",
            "read 08 00000000",
        ])

    def test_crossing_forward_disable(self):
        self.assertEqual(responses("crossing_forward_disable.txt"), [
            "resp 6 0000000000000000000000002322bbaa 1",
            "resp 3 2928272625242322bbaa171615141312 2",
            "resp 4 ffffffffffffffffffffffffffbbaa17 2",
        ])


class CaseRules(unittest.TestCase):
    def test_every_case_runs(self):
        names = sorted(CASES.glob("*.txt"))
        self.assertTrue(names)
        for name in names:
            with self.subTest(case=name.name):
                lsu.run_case(name.read_text().splitlines())

    def test_fill_before_eviction_is_stale(self):
        case = ["store 0 0x1000 1 0x5a", "commit 0", "drain 0", "fill 0x1000"]
        with self.assertRaises(lsu.CaseError):
            lsu.run_case(case)

    def test_commit_out_of_order(self):
        case = ["store 0 0x1000 1 0x5a", "store 1 0x1001 1 0x5b", "commit 1"]
        with self.assertRaises(lsu.CaseError):
            lsu.run_case(case)

    def test_store_tag_reused(self):
        case = ["store 4 0x1000 1 0x5a", "store 4 0x1001 1 0x5b"]
        with self.assertRaises(lsu.CaseError):
            lsu.run_case(case)

    # Only the timing of a load depends on CROSSING, so setting it first changes no response, fill or
    # eviction.
    def test_crossing_changes_no_result(self):
        for name in sorted(CASES.glob("*.txt")):
            with self.subTest(case=name.name):
                lines = name.read_text().splitlines()
                plain = lsu.run_case(lines).output
                crossing = lsu.run_case(["write 0x08 0x1"] + lines).output
                self.assertEqual([line for line in crossing if not line.startswith("read")],
                                 [line for line in plain if not line.startswith("read")])

    def test_page_crossing_needs_frame(self):
        with self.assertRaises(lsu.CaseError):
            lsu.run_case(["load 0 0x3ffc 8"])


if __name__ == "__main__":
    unittest.main()
