import importlib.util
import math
import re
import struct
import subprocess
import sys
import tempfile
import unittest
import zlib
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "ir_report.py"
RED = (255, 0, 0)
BLUE = (0, 0, 255)
BLACK = (0, 0, 0)


def write_die(folder, peaks_mv, bad_line=None):
    for net, peak in peaks_mv.items():
        lines = ["x,y,voltage"]
        for i in range(64):
            for j in range(64):
                x = 2520.0 * i / 63
                y = 2520.0 * j / 63
                drop = peak * math.exp(-((x - 1280) ** 2 + (y - 880) ** 2) / 400.0 ** 2) / 1000
                lines.append(f"{x:.1f},{y:.1f},{1.2 - drop if net == 'VDD' else drop:.7f}")
        if bad_line and net == "VSS":
            lines[100] = bad_line
        (folder / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    position = 8
    chunks = {}
    while position < len(data):
        length, tag = struct.unpack(">I4s", data[position:position + 8])
        chunks[tag] = chunks.get(tag, b"") + data[position + 8:position + 8 + length]
        position += 12 + length
    width, height = struct.unpack(">II", chunks[b"IHDR"][:8])
    raw = zlib.decompress(chunks[b"IDAT"])
    stride = 3 * width + 1
    pixels = set()
    for row in range(height):
        line = raw[row * stride:(row + 1) * stride]
        assert line[0] == 0
        pixels.update(tuple(line[1 + 3 * k:4 + 3 * k]) for k in range(width))
    return width, height, pixels


class IrReportTest(unittest.TestCase):
    def run_report(self, peaks_mv, bad_line=None):
        folder = Path(self.enterContext(tempfile.TemporaryDirectory()))
        write_die(folder, peaks_mv, bad_line)
        result = subprocess.run([sys.executable, str(SCRIPT), "--ir", str(folder), "--out", str(folder / "out")],
                                capture_output=True, text=True, timeout=120)
        return folder / "out", result.returncode, result.stdout.splitlines()

    def test_within_limit(self):
        out, code, lines = self.run_report({"VDD": 2.712, "VSS": 2.336})
        self.assertEqual(code, 0, lines)
        self.assertRegex(lines[0], r"^VDD: 4096 points, worst drop 3\.39 mV at \(1280\.0, 880\.0\) um at 1\.25 times "
                                   r"the workload power, 0\.28% of 1\.2 V, map .*VDD_map\.png$")
        self.assertRegex(lines[1], r"^VSS: 4096 points, worst drop 2\.92 mV .*VSS_map\.png$")
        self.assertEqual(lines[2], "ir-report PASS")
        for net in ("VDD", "VSS"):
            width, height, pixels = read_png(out / f"{net}_map.png")
            self.assertGreater(width, 400)
            self.assertGreater(height, 300)
            self.assertTrue({RED, BLUE, BLACK} <= pixels, f"{net} map lacks its worst colour, bar or text")

    def test_over_limit(self):
        _, code, lines = self.run_report({"VDD": 20.0, "VSS": 2.336})
        self.assertEqual(code, 1)
        self.assertEqual(lines[-1], "ir-report FAIL: VDD over 24.0 mV")

    def test_unparsed_line(self):
        _, code, lines = self.run_report({"VDD": 2.712, "VSS": 2.336}, bad_line="1260.0,880.0,n/a")
        self.assertEqual(code, 1)
        self.assertRegex(lines[-1], r"^ir-report FAIL: .*VSS\.voltage\.csv:101: unparsed line")

    def test_negative_values(self):
        # A rail above its ideal level and a die origin below zero both need the minus glyph.
        spec = importlib.util.spec_from_file_location("ir_report", SCRIPT)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        folder = Path(self.enterContext(tempfile.TemporaryDirectory()))
        drops = [(-12.0, -8.0, -0.5), (2508.0, 2512.0, -0.2)]
        module.write_map(folder / "map.png", "VDD", drops, -0.2)
        width, height, pixels = read_png(folder / "map.png")
        self.assertIn(BLACK, pixels)


if __name__ == "__main__":
    unittest.main()
