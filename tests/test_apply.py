import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "atpg"
NETLIST = CASES / "two_chains.v"
PATTERNS = CASES / "two_chains.stil"
FAULTS = CASES / "two_chains_faults.tsv"
OUT = ROOT / "build" / "atpg_sim" / "tests"
APPLY = ROOT / "scripts" / "atpg" / "apply.py"
INJECT = ROOT / "scripts" / "atpg" / "inject.py"

sys.path.insert(0, str(ROOT / "scripts" / "atpg"))
import apply  # noqa: E402


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(script), *[str(argument) for argument in arguments]],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def write_variant(name, old, new):
    text = PATTERNS.read_text()
    if old not in text:
        raise AssertionError(f"{old!r} is not in {PATTERNS}")
    path = OUT / f"{name}.stil"
    path.write_text(text.replace(old, new, 1))
    return path


class ReaderTest(unittest.TestCase):
    def setUp(self):
        OUT.mkdir(parents=True, exist_ok=True)

    def test_reads_the_case(self):
        program = apply.read_patterns(PATTERNS)
        self.assertEqual([pattern["kind"] for pattern in program["patterns"]],
                         ["chain_test", "chain_test", "capture core_clk", "capture spi_sclk", "reset"])
        self.assertEqual(program["depth"], 3)
        plan = apply.build_table(program, 0, None)
        self.assertEqual(plan["cycles"], 6 * 3 + 2 + 2 + 17)
        self.assertEqual(plan["care_bits"], [8, 2 + 4, 0, 3 + 4, 4])

    def test_rejects_malformed_files(self):
        cases = {
            "unknown_statement": ('Pattern "fowey" {', 'Pattern "fowey" {\nLoop 2 {'),
            "short_load": ('"0" = 100;', '"0" = 10;'),
            "bad_symbol": ('"so0" = LHH;', '"so0" = LHZ;'),
            "unload_missing_for_chain": ('"so0" = LHH; ', ''),
            "capture_clock_low": ('"_pi" = 111101100; "_po" = HLX;', '"_pi" = 011101100; "_po" = HLX;'),
            "capture_kind": ('pattern 2 capture core_clk', 'pattern 2 capture spi_sclk'),
            "pattern_number_gap": ('pattern 3 capture', 'pattern 7 capture'),
            "unknown_chain": ('"1" = 1; }', '"2" = 1; }'),
            "unknown_procedure": ('Call "reset_pulse"', 'Call "reset_hold"'),
            "text_after_pattern": ('"so1" = L; }\n}', '"so1" = L; }\n}\n}'),
            "cells_for_length": ('ScanLength 1;', 'ScanLength 3;'),
            "missing_last_unload": ('Call "load_unload" { "so0" = LLL; "so1" = L; }\n', ''),
        }
        for name, (old, new) in cases.items():
            with self.subTest(name):
                with self.assertRaises(apply.ApplyError):
                    apply.read_patterns(write_variant(name, old, new))

    def test_malformed_file_fails_the_run(self):
        path = write_variant("unparsed", 'Pattern "fowey" {', 'Pattern "fowey" {\nV { "_pi" = 0; }')
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", path, "--out", OUT / "unparsed",
                           "--simulator", "icarus")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"apply FAIL: .*unparsed\.stil:\d+: unparsed line")


class ProgramTest(unittest.TestCase):
    def setUp(self):
        OUT.mkdir(parents=True, exist_ok=True)

    def test_icarus_passes_and_sees_a_wrong_bit(self):
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", PATTERNS, "--out", OUT / "icarus",
                           "--simulator", "icarus")
        self.assertEqual(code, 0, output)
        self.assertIn("apply PASS", output)

        # The spi_sclk capture needs the falling-edge head to update before the rising edge.
        path = write_variant("wrong_bit", '"so0" = LLL; "so1" = H;', '"so0" = LLL; "so1" = L;')
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", path, "--out", OUT / "wrong_bit",
                           "--simulator", "icarus")
        self.assertEqual(code, 1, output)
        self.assertIn("pattern 3 (capture spi_sclk) cycle 14, chain 1 unload bit 0 cell spi.state[1]", output)

    def test_icarus_window(self):
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", PATTERNS, "--out", OUT / "window",
                           "--simulator", "icarus", "--first", "2", "--count", "2")
        self.assertEqual(code, 0, output)
        self.assertIn("window: patterns 2 to 3, 28 cycles", output)

    def test_verilator_passes(self):
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", PATTERNS, "--out", OUT / "verilator",
                           "--threads", "2")
        self.assertEqual(code, 0, output)
        self.assertIn("cycles: 39 of 39", output)


class InjectTest(unittest.TestCase):
    def setUp(self):
        OUT.mkdir(parents=True, exist_ok=True)

    def test_rewrites_input_and_output_pins(self):
        code, output = run(INJECT, "--netlist", NETLIST, "--faults", FAULTS, "--out", OUT / "faulty.v",
                           "--select", "0", "5", "8")
        self.assertEqual(code, 0, output)
        text = (OUT / "faulty.v").read_text()
        self.assertIn(r".D((fault_select == 0) ? 1'b0 : \core.d[1] )", text)
        self.assertIn(r"assign \core.d[1] = (fault_select == 5) ? 1'b0 : (fault_select == 8) ? 1'b1 : fault_net_5;",
                      text)

    def test_fails_on_unknown_instance_or_pin(self):
        for name, line in [("instance", "0\tcore.state[9]\tD\t0"), ("pin", "0\tcore.next1\tC\t1")]:
            with self.subTest(name):
                path = OUT / f"unknown_{name}.tsv"
                path.write_text("fault\tinstance\tpin\tvalue\n" + line + "\n")
                code, output = run(INJECT, "--netlist", NETLIST, "--faults", path, "--out", OUT / "unknown.v")
                self.assertEqual(code, 1, output)
                self.assertIn("inject FAIL", output)

    def test_every_detected_fault_is_seen(self):
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", PATTERNS, "--out", OUT / "faults",
                           "--faults", FAULTS, "--fault-index", "0-5", "7", "--threads", "2")
        self.assertEqual(code, 0, output)
        rows = [line.split("\t") for line in (OUT / "faults" / "injection.tsv").read_text().splitlines()]
        self.assertEqual(rows[0], ["fault", "instance", "pin", "value", "part", "seen", "cycle", "seconds"])
        self.assertEqual([row[5] for row in rows[1:]], ["yes"] * 7)
        self.assertEqual(rows[4][6], "3")

    def test_unseen_fault_fails(self):
        code, output = run(APPLY, "--netlist", NETLIST, "--patterns", PATTERNS, "--out", OUT / "unseen",
                           "--simulator", "icarus", "--faults", FAULTS, "--fault-index", "3", "8")
        self.assertEqual(code, 1, output)
        self.assertIn("apply FAIL: fault 8 (aborted) not seen", output)


if __name__ == "__main__":
    unittest.main()
