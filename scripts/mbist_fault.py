#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(text):
    print(f"mbist-fault FAIL: {text}")
    sys.exit(1)


def read_command(path):
    if not path.is_file():
        fail(f"missing {path}: run the sign-off bench first")
    text = path.read_text().strip()
    match = re.fullmatch(r"cd (\S+) && (.*)", text, re.S)
    if not match:
        fail(f"cannot read {path}: {text[:120]}")
    return Path(match.group(1)), shlex.split(match.group(2))


def run(command, cwd, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run (build.log.cmd, models.sv)")
    parser.add_argument("--model", required=True, help="faulty SRAM model")
    parser.add_argument("--fail-bit", type=int, required=True, help="STATUS bit of the faulty SRAM")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bench = ROOT / arguments.bench
    model = ROOT / arguments.model
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    if not model.is_file():
        fail(f"missing {model}")

    # MODELS
    # The sign-off models file with the faulty model in place of the kit's.
    models = bench / "models.sv"
    if not models.is_file():
        fail(f"missing {models}")
    module = re.search(r"^\s*module\s+(\w+)", model.read_text(), re.M)
    if not module:
        fail(f"no module in {model}")
    name = module.group(1)
    text = models.read_text()
    pattern = re.compile(r"^module\s+" + name + r"\b.*?^endmodule\b", re.S | re.M)
    found = len(pattern.findall(text))
    if found != 1:
        fail(f"{models} defines {name} {found} times, expected once")
    faulty_models = out / "models.sv"
    faulty_models.write_text(pattern.sub("", text) + "\n`line 1 \"" + str(model) + "\" 0\n" + model.read_text())

    # BUILD
    # The sign-off command line, with only the models file and the object folder changed.
    directory, command = read_command(bench / "build.log.cmd")
    if command[0] != "verilator":
        fail(f"build command is not verilator: {command[0]}")
    swapped = 0
    for index, word in enumerate(command):
        if word == str(models) or word == str(models.resolve()) or word.endswith("/bench/models.sv"):
            command[index] = str(faulty_models)
            swapped += 1
        if index and command[index - 1] == "--Mdir":
            command[index] = str(out / "obj")
    if swapped != 1 or "--Mdir" not in command:
        fail(f"cannot place the faulty model in the build command ({swapped} models files)")
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    if run(command, directory, out / "build.log", 900) != 0:
        fail(f"verilator failed, see {out / 'build.log'}")

    directory, command = read_command(bench / "compile.log.cmd")
    if command[0] != "make":
        fail(f"compile command is not make: {command[0]}")
    if run(command, out, out / "compile.log", 1800) != 0:
        fail(f"the C++ build failed, see {out / 'compile.log'}")
    binary = out / "obj" / "bench"
    if not binary.is_file():
        fail(f"no {binary}")

    # RUN
    directory, command = read_command(bench / "run.test=mbist.log.cmd")
    binaries = [index for index, word in enumerate(command) if word.endswith("/obj/bench")]
    if len(binaries) != 1 or "+test=mbist" not in command:
        fail("cannot read the mbist run command")
    command[binaries[0]] = str(binary)
    log = out / "run.log"
    status = run(command, directory, log, 300)
    lines = log.read_text(errors="replace").splitlines()

    # VERDICT
    # Only the STATUS checks may fail, and each STATUS value read must name the faulty SRAM alone.
    if status != 0:
        fail(f"the run exited with {status}, see {log}")
    crashes = [line for line in lines if re.search(r"%Error|Assertion failed|\$error|Segmentation", line)]
    if crashes:
        fail(f"the run stopped on: {crashes[0]}")
    selected = [line for line in lines if line.startswith("fault model:")]
    if len(selected) != 1:
        fail(f"the fault model was selected {len(selected)} times, expected once")
    print(selected[0])
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts:
        fail(f"no BENCH line, see {log}")
    if verdicts[-1] == "BENCH PASS" or not re.match(r"^BENCH FAIL: \d+ errors$", verdicts[-1]):
        fail(f"the run ended with '{verdicts[-1]}', expected BENCH FAIL: N errors")
    expected = 1 << arguments.fail_bit
    values = []
    for line in verdicts[:-1]:
        match = re.match(r"^BENCH FAIL at [\d.]+ ns: register 02 reads ([0-9a-f]{8})\b", line)
        if not match:
            fail(f"a failure other than STATUS: {line}")
        values.append(int(match.group(1), 16))
    if not values:
        fail("no STATUS value printed")
    for value in values:
        if value & 0x3FFC != expected:
            fail(f"STATUS {value:08x} has mbist_fail {value & 0x3FFC:#06x}, expected {expected:#06x}")
    if not any(value & 0x1 for value in values):
        fail("no STATUS value with mbist_done")
    print("\n".join(verdicts[:2] + ["..."] + verdicts[-2:]))
    print(f"mbist-fault PASS: STATUS mbist_fail bit {arguments.fail_bit} set alone, {len(values)} reads")


if __name__ == "__main__":
    main()
