import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MITER = ROOT / "scripts" / "atpg" / "miter.py"
CASES = ROOT / "tests" / "cases" / "atpg"
BUILD = ROOT / "build" / "atpg_miter" / "tests"
HEADER = "fault\tinstance\tpin\tvalue\tclass\tpart\trepresentative\n"


def run_miter(netlist, faults, known=()):
    """Run the miter on a case netlist and return its exit code, output and result per fault."""
    BUILD.mkdir(parents=True, exist_ok=True)
    directory = Path(tempfile.mkdtemp(prefix=netlist + "_", dir=BUILD))
    fault_list = directory / "faults.tsv"
    fault_list.write_text(HEADER + "".join(f"{number}\t{fault}\t-\t-\n" for number, fault in enumerate(faults)))
    command = [sys.executable, str(MITER), "--netlist", str(CASES / f"{netlist}.v"), "--faults", str(fault_list),
               "--sample", "10", "--seed", "1", "--out", str(directory / "run"), "--jobs", "2", "--timeout", "120"]
    for fault in known:
        command += ["--known-detectable", fault]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    table = directory / "run" / "miter.tsv"
    if not table.exists():
        raise AssertionError(f"the miter wrote no table:\n{result.stdout}{result.stderr}")
    lines = table.read_text().splitlines()
    if lines[0].split("\t") != ["fault", "instance", "pin", "value", "class", "result", "seconds"]:
        raise AssertionError(f"unexpected table header {lines[0]!r}")
    answers = {}
    for line in lines[1:]:
        fault, instance, pin, value, kind, answer, seconds = line.split("\t")
        answers[f"{instance}/{pin}/{value}"] = answer
    return result.returncode, result.stdout + result.stderr, answers


class MiterTest(unittest.TestCase):
    def test_redundant_and_input_is_proved(self):
        code, output, answers = run_miter("miter_redundant", ["u_never\tA\t0\tredundant",
                                                              "u_never\tX\t0\tredundant"])
        self.assertEqual(answers, {"u_never/A/0": "proved", "u_never/X/0": "proved"}, output)
        self.assertEqual(code, 0, output)

    def test_fault_blocked_by_test_mode_is_proved(self):
        code, output, answers = run_miter("miter_blocked", ["u_gate\tA\t1\tblocked",
                                                            "u_gate\tA\t0\tblocked",
                                                            "u_tie\tL_HI\t1\ttied"])
        self.assertEqual(set(answers.values()), {"proved"}, output)
        self.assertEqual(code, 0, output)

    def test_detectable_fault_fails_the_run(self):
        code, output, answers = run_miter("miter_redundant", ["u_never\tA\t1\tredundant"])
        self.assertEqual(answers, {"u_never/A/1": "detectable"}, output)
        self.assertNotEqual(code, 0, output)

    def test_known_detectable_fault_is_found(self):
        code, output, answers = run_miter("miter_blocked", ["u_gate\tA\t1\tblocked"],
                                          known=["u_gate/B/1", "u_flop/D/1"])
        self.assertEqual(answers, {"u_gate/A/1": "proved", "u_gate/B/1": "detectable",
                                   "u_flop/D/1": "detectable"}, output)
        self.assertEqual(code, 0, output)

    def test_wrong_answer_fails_the_run(self):
        code, output, answers = run_miter("miter_blocked", [], known=["u_gate/A/1"])
        self.assertEqual(answers, {"u_gate/A/1": "proved"}, output)
        self.assertNotEqual(code, 0, output)
        self.assertIn("known detectable fault u_gate/A/1", output)

    def test_unknown_instance_is_an_error(self):
        code, output, answers = run_miter("miter_blocked", ["u_missing\tA\t1\tblocked"])
        self.assertEqual(answers, {"u_missing/A/1": "error"}, output)
        self.assertNotEqual(code, 0, output)


if __name__ == "__main__":
    unittest.main()
