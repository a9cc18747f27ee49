#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "xcheck_tb.sv"
READS = 9

# Lines that the bench and vvp may print. Anything else fails the check.
KNOWN = [
    re.compile(r"^read [0-9a-f]{2}: [0-9a-fxzXZ]{8}$"),
    re.compile(r"^XCHECK ERROR at .*$"),
    re.compile(r"^\d+ output samples from [\d.]+ ns to [\d.]+ ns, \d+ errors$"),
    re.compile(r"^XCHECK (PASS|FAIL.*)$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
]


def fail(text):
    print(f"xcheck FAIL: {text}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    return [
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_io/verilog/sg13g2_io.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    ]


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate netlist of fowey; default: the RTL of design.json")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    if arguments.netlist:
        design = [Path(arguments.netlist)]
    else:
        design = [ROOT / name for name in json.load(open(ROOT / "design.json"))["files"]]
    sources = [BENCH] + design + kit_models()
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # The routed netlist holds the bond pads, which are metal only: each joins its pad cell's pad pin and nothing else.
    if arguments.netlist:
        bond_pad = out / "bondpad_70x70.v"
        bond_pad.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
        sources.append(bond_pad)
    image = out / "xcheck.vvp"
    compile_log = out / "compile.log"
    run_log = out / "run.log"
    image.unlink(missing_ok=True)

    # COMPILE
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fowey_xcheck_tb", "-o", str(image)]
    command += [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    if run(command, compile_log, 600) != 0 or not image.is_file():
        errors = [line for line in compile_log.read_text().splitlines() if "error" in line]
        print("\n".join(errors[:30]))
        fail(f"iverilog could not build the simulation, see {compile_log}")

    # SIMULATE
    status = run(["vvp", "-n", str(image)], run_log, arguments.timeout)
    lines = [line.rstrip() for line in run_log.read_text().splitlines() if line.strip()]
    for line in lines:
        if line.startswith("XCHECK") or line.startswith("read ") or "output samples" in line:
            print(line)
    if status != 0:
        fail(f"vvp exited with {status}, see {run_log}")
    unknown_lines = [line for line in lines if not any(pattern.match(line) for pattern in KNOWN)]
    if unknown_lines:
        fail(f"{len(unknown_lines)} lines not understood, first: {unknown_lines[0]}")
    reads = sum(1 for line in lines if line.startswith("read "))
    if reads != READS:
        fail(f"{reads} SPI reads finished, expected {READS}")
    if not any(re.match(r"^\d+ output samples", line) for line in lines):
        fail("no sample count printed")
    if "XCHECK PASS" not in lines or any(line.startswith(("XCHECK FAIL", "XCHECK ERROR")) for line in lines):
        fail(f"unknown or wrong values, see {run_log}")
    print(f"xcheck PASS: {arguments.netlist or 'RTL'}")


if __name__ == "__main__":
    main()
