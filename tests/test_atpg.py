import csv
import json
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "atpg"
sys.path.insert(0, str(ROOT / "scripts" / "atpg"))

from model import Model, cell_collapse_rules  # noqa: E402
from netlist import parse_function, read_cells  # noqa: E402

# Classes worked out by hand for tests/cases/atpg/small.v, where flop1 takes a + a.b
EXPECTED = {
    ("detected_and", "A", 0): ("detected", "capture"),
    ("detected_and", "B", 1): ("detected", "capture"),
    ("redundant_and", "B", 1): ("redundant", "-"),
    ("redundant_and", "A", 0): ("redundant", "-"),
    ("absorb", "B", 0): ("redundant", "-"),
    ("absorb", "B", 1): ("detected", "capture"),
    ("blocked_and", "A", 1): ("blocked", "-"),
    ("blocked_and", "B", 1): ("detected", "capture"),
    ("u_pad_test_mode", "p2c", 1): ("tied", "-"),
    ("scan_in_gate", "B", 1): ("tied", "-"),
    ("u_pad_spi_cs_n", "p2c", 0): ("unused", "-"),
    ("flop1", "SCD", 0): ("detected", "chain"),
    ("flop1", "SCE", 1): ("detected", "capture"),
    ("flop1", "SCE", 0): ("detected", "chain"),
    ("flop2", "RESET_B", 1): ("detected", "reset"),
    ("flop2", "CLK", 1): ("detected", "chain"),
}


class CellRules(unittest.TestCase):
    def test_functions(self):
        tree = parse_function("!((A1*A2)+B1)")
        self.assertEqual(tree[0], "not")
        with self.assertRaises(Exception):
            parse_function("A1 ** B")

    def test_collapse_rules(self):
        cells = read_cells()
        nand = set(cell_collapse_rules(cells["sg13g2_nand2_1"]))
        self.assertEqual(nand, {("A", 0, "Y", 1), ("B", 0, "Y", 1)})
        xor = cell_collapse_rules(cells["sg13g2_xor2_1"])
        self.assertEqual(xor, [])
        mux = set(cell_collapse_rules(cells["sg13g2_mux2_1"]))
        self.assertEqual(mux, set())


class SmallNetlist(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        out = Path(cls.folder.name)
        command = [sys.executable, str(ROOT / "scripts" / "atpg" / "atpg.py"), "--netlist", str(CASES / "small.v"),
                   "--chains", str(CASES / "small_chains.txt"), "--out", str(out), "--threads", "2"]
        library = os.environ.get("FSIM_LIBRARY")
        if library:
            command += ["--library", library]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        if result.returncode:
            raise RuntimeError(f"atpg.py failed:\n{result.stdout}\n{result.stderr}")
        cls.classes = {}
        with open(out / "faults.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cls.classes[(row["instance"], row["pin"], int(row["value"]))] = (row["class"], row["part"])
        cls.summary = json.loads((out / "summary.json").read_text())
        cls.patterns = (out / "patterns.stil").read_text()

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def test_classes_known_by_hand(self):
        for fault, expected in EXPECTED.items():
            with self.subTest(fault=fault):
                self.assertEqual(self.classes.get(fault), expected)

    def test_universe(self):
        # 12 pads with one core pin each, 5 gates of 2 inputs, 1 inverter, 1 mux, 3 flops with 6 pins
        pins = 12 + 5 * 3 + 2 + 4 + 3 * 6
        self.assertEqual(self.summary["faults"]["uncollapsed"], 2 * pins)
        self.assertEqual(self.summary["classes"]["undecided"]["uncollapsed"], 0)

    def test_pattern_file(self):
        self.assertTrue(self.patterns.startswith("STIL 1.0;"))
        self.assertIn('ScanChain "0" { ScanLength 3; ScanIn "link0_rx_data[0]"; ScanOut "link0_tx_data[0]";',
                      self.patterns)
        self.assertIn("Ann {* pattern 0 chain_test *}", self.patterns)
        self.assertIn('Call "capture_core_clk"', self.patterns)
        self.assertIn('Call "reset_pulse"', self.patterns)


class ModelErrors(unittest.TestCase):
    def test_unknown_cell(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "bad.v"
            netlist.write_text((CASES / "small.v").read_text().replace("sg13g2_or2_1", "sg13g2_or2_9"))
            with self.assertRaises(Exception):
                Model(netlist, CASES / "small_chains.txt")

    def test_combinational_loop(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "loop.v"
            netlist.write_text((CASES / "small.v").read_text().replace(".A(a), .B(redundant_term), .X(any)",
                                                                       ".A(any), .B(redundant_term), .X(any)"))
            with self.assertRaises(Exception):
                Model(netlist, CASES / "small_chains.txt")


if __name__ == "__main__":
    unittest.main()
