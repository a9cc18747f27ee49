#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(text):
    print(f"bench-long FAIL: {text}")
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


def rebuild(bench, out, replacements):
    directory, command = read_command(bench / "build.log.cmd")
    if command[0] != "verilator":
        fail(f"build command is not verilator: {command[0]}")
    for original, copy in replacements:
        places = [index for index, word in enumerate(command) if word.endswith("/" + original) or word == original]
        if len(places) != 1:
            fail(f"{original} stands {len(places)} times in the build command, expected once")
        command[places[0]] = str(copy)
    command[command.index("--Mdir") + 1] = str(out / "obj")
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    if run(command, directory, out / "build.log", 900) != 0:
        fail(f"verilator failed, see {out / 'build.log'}")
    directory, command = read_command(bench / "compile.log.cmd")
    if command[0] != "make":
        fail(f"compile command is not make: {command[0]}")
    if run(command, out, out / "compile.log", 1800) != 0:
        fail(f"the C++ build failed, see {out / 'compile.log'}")
    return out / "obj" / "bench"


def main():
    parser = argparse.ArgumentParser(description="bench cases too long for the sign-off bench's time bar")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run (build.log.cmd, run commands)")
    parser.add_argument("--test", required=True, help="case name, as in +test=")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build with COPY in place of the design file FILE")
    parser.add_argument("--expect-fail", metavar="TEXT", help="the run must fail with a BENCH FAIL line holding TEXT")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bench = ROOT / arguments.bench
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    if not (ROOT / "tests" / "cases" / f"{arguments.test}.hex").is_file():
        fail(f"no case tests/cases/{arguments.test}.hex")

    # BUILD
    # The sign-off bench binary, or a build of its command line with design files replaced.
    directory, command = read_command(bench / "run.test=traffic.log.cmd")
    binaries = [index for index, word in enumerate(command) if word.endswith("/obj/bench")]
    tests = [index for index, word in enumerate(command) if word == "+test=traffic"]
    if len(binaries) != 1 or len(tests) != 1:
        fail("cannot read the traffic run command")
    if arguments.replace:
        replacements = []
        for item in arguments.replace:
            original, _, copy = item.partition("=")
            if not copy or not (ROOT / copy).is_file():
                fail(f"bad --replace {item}")
            replacements.append((original, (ROOT / copy).resolve()))
        command[binaries[0]] = str(rebuild(bench, out, replacements))
    if not Path(command[binaries[0]]).is_file():
        fail(f"no bench binary {command[binaries[0]]}")
    command[tests[0]] = f"+test={arguments.test}"

    # RUN
    log = out / f"{arguments.test}.log"
    status = run(command, directory, log, arguments.timeout)
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    crashes = [line for line in lines if re.search(r"%Error|Assertion failed|\$error|Segmentation", line)]
    timing = [line for line in lines if "walltime" in line]
    print("\n".join(verdicts[-3:] + timing))

    # VERDICT
    if arguments.expect_fail:
        if status == 0 and not crashes and verdicts and verdicts[-1] == "BENCH PASS":
            fail(f"the run passed, expected a failure holding '{arguments.expect_fail}'")
        if not any(line.startswith("BENCH FAIL") and arguments.expect_fail in line for line in verdicts):
            fail(f"no BENCH FAIL line holds '{arguments.expect_fail}', see {log}")
        print(f"bench-long PASS: {arguments.test} fails as expected")
        return
    if status != 0:
        fail(f"the run exited with {status}, see {log}")
    if crashes:
        fail(f"the run stopped on: {crashes[0]}")
    if not verdicts:
        fail(f"no BENCH line, see {log}")
    if verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        fail(f"the run ended with '{verdicts[-1]}', see {log}")
    print(f"bench-long PASS: {arguments.test}")


if __name__ == "__main__":
    main()
