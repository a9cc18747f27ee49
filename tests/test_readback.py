import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "atpg"))
import readback  # noqa: E402
from readback import ROWS, SLOTS, ReadbackError  # noqa: E402


def key_sram_word(key, mask):
    word = 0
    for i in range(32):
        word |= ((key >> i) & 1) << (2 * i) | ((mask >> i) & 1) << (2 * i + 1)
    return word


def sram_words(complement):
    """Key and route SRAM words by (row, slot), as the table read registers return them."""
    words = {}
    for row in range(ROWS):
        for slot in range(SLOTS):
            key, mask, route = readback.entry_words(row, slot, complement)
            words[row, slot] = (key_sram_word(key, mask), route)
    return words


def bench_log(steps, wrong=None, report=True):
    """The lines a good run prints, with step wrong read back with its low bit flipped."""
    lines = ["START 2400.0"]
    time_ns = 2400.0
    for index, step in enumerate(steps):
        time_ns += 5000.0
        if step["code"] == readback.READ:
            value = step["data"] ^ (1 if index == wrong else 0)
            lines.append(f"READ {index} {value:08x}")
            if index == wrong:
                if report:
                    lines.append(f"MISMATCH {index} at {time_ns:.1f} ns: register {step['address']:02x} reads "
                                 f"{value:08x}, expected {step['data']:08x} under {step['mask']:08x}")
                break
        elif step["code"] == readback.POLL:
            lines.append(f"POLL {index} 3 {step['data']:08x}")
        elif step["code"] == readback.END:
            lines.append(f"END {index} {time_ns:.1f}")
    lines.append("- Verilator: $finish at 97us; walltime 0.378 s; speed 257.974 us/s")
    return "\n".join(lines) + "\n"


class WordChoice(unittest.TestCase):
    def test_every_bit_takes_both_values(self):
        first = sram_words(False)
        second = sram_words(True)
        for entry in first:
            self.assertEqual(first[entry][0] ^ second[entry][0], (1 << 64) - 1, entry)
            self.assertEqual(first[entry][1] ^ second[entry][1], (1 << 32) - 1, entry)

    def test_rows_never_share_a_word(self):
        for complement in (False, True):
            words = sram_words(complement)
            for slot in range(SLOTS):
                self.assertEqual(len({words[row, slot][0] for row in range(ROWS)}), ROWS)
                self.assertEqual(len({words[row, slot][1] for row in range(ROWS)}), ROWS)

    def test_slots_of_a_row_differ(self):
        words = sram_words(False)
        for row in range(ROWS):
            self.assertEqual(len({words[row, slot][0] for slot in range(SLOTS)}), SLOTS)
            self.assertEqual(len({words[row, slot][1] for slot in range(SLOTS)}), SLOTS)

    def test_one_walks_over_every_column(self):
        words = sram_words(False)
        for slot in range(SLOTS):
            key_columns = set()
            route_columns = set()
            for row in range(ROWS):
                key_walk = words[row, slot][0] & ((1 << 48) - 1)
                route_walk = words[row, slot][1] & ((1 << 24) - 1)
                self.assertEqual(bin(key_walk).count("1"), 1)
                self.assertEqual(bin(route_walk).count("1"), 1)
                key_columns.add(key_walk.bit_length() - 1)
                route_columns.add(route_walk.bit_length() - 1)
            self.assertEqual(key_columns, set(range(48)))
            self.assertEqual(route_columns, set(range(24)))

    def test_key_word_interleaves_key_and_mask(self):
        key, mask = readback.split_key_word(0b1001)
        self.assertEqual((key, mask), (0b01, 0b10))


class Program(unittest.TestCase):
    def test_each_pass_writes_all_entries_before_reading(self):
        steps = readback.readback_steps()
        table = [(s["code"], s["address"], s["data"]) for s in steps
                 if s["address"] in (readback.TABLE_WRITE, readback.TABLE_READ) and s["code"] == readback.WRITE]
        entries = ROWS * SLOTS
        self.assertEqual(len(table), 4 * entries)
        for start in (0, 2 * entries):
            writes = table[start:start + entries]
            reads = table[start + entries:start + 2 * entries]
            self.assertTrue(all(address == readback.TABLE_WRITE for _, address, _ in writes))
            self.assertTrue(all(address == readback.TABLE_READ for _, address, _ in reads))
            self.assertEqual(len({data for _, _, data in writes}), entries)

    def test_every_read_compares_all_bits(self):
        steps = readback.readback_steps()
        reads = [s for s in steps if s["code"] == readback.READ]
        self.assertEqual(len(reads), 2 * ROWS * SLOTS * 3)
        self.assertTrue(all(s["mask"] == 0xFFFFFFFF for s in reads))

    def test_second_pass_runs_the_other_way(self):
        steps = readback.readback_steps()
        rows = [s["data"] & 0xFF for s in steps if s["code"] == readback.WRITE and s["address"] == readback.TABLE_WRITE]
        self.assertEqual(rows[0], 0)
        self.assertEqual(rows[-1], 0)
        self.assertEqual(rows[ROWS * SLOTS - 1], ROWS - 1)


class ResultCheck(unittest.TestCase):
    def test_good_run_passes(self):
        steps = readback.readback_steps()
        result = readback.check_log(steps, bench_log(steps))
        self.assertEqual(result["outcome"], "pass")
        self.assertEqual(result["reads"], 2 * ROWS * SLOTS * 3)

    def test_wrong_read_fails(self):
        steps = readback.readback_steps()
        wrong = [index for index, s in enumerate(steps) if s["code"] == readback.READ][1000]
        result = readback.check_log(steps, bench_log(steps, wrong))
        self.assertEqual(result["outcome"], "fail")
        self.assertEqual(result["step"], wrong)
        self.assertIn("bits 00000001 differ", result["detail"])

    def test_wrong_read_the_bench_missed_is_an_error(self):
        steps = readback.readback_steps()
        wrong = [index for index, s in enumerate(steps) if s["code"] == readback.READ][5]
        with self.assertRaises(ReadbackError):
            readback.check_log(steps, bench_log(steps, wrong, report=False))

    def test_mbist_failure_names_the_sram(self):
        steps = readback.mbist_steps()
        text = bench_log(steps).replace("READ 3 00000001", "READ 3 00000011\nMISMATCH 3 at 50000.0 ns: x")
        result = readback.check_log(steps, text)
        self.assertEqual(result["outcome"], "fail")
        self.assertIn("mbist_fail key 2", result["detail"])

    def test_run_without_end_is_an_error(self):
        steps = readback.mbist_steps()
        text = "\n".join(line for line in bench_log(steps).splitlines() if not line.startswith("END"))
        with self.assertRaises(ReadbackError):
            readback.check_log(steps, text)

    def test_unparsed_line_is_an_error(self):
        steps = readback.mbist_steps()
        with self.assertRaises(ReadbackError):
            readback.check_log(steps, bench_log(steps) + "%Error: something\n")


if __name__ == "__main__":
    unittest.main()
