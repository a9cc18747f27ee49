#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
sys.path.insert(0, str(HERE))
import netlist as reader  # noqa: E402
import scan_shift  # noqa: E402

BENCH = HERE / "readback_tb.sv"
INJECT = HERE / "inject.py"
MAX_JOBS = 4
ROWS = 256
SLOTS = 6
STEP_LIMIT = 65536                             # STEPS in the bench
FAULT_COLUMNS = ["fault", "instance", "pin", "value", "class", "part", "representative"]
PARTS = ["spi", "mbist"]

# REGISTERS
CTRL = 0x01
STATUS = 0x02
MBIST = 0x04
STAGE_KEY = 0x08
STAGE_MASK = 0x09
STAGE_ROUTE = 0x0A
TABLE_WRITE = 0x0B
TABLE_READ = 0x0C
READ_KEY = 0x0D
READ_MASK = 0x0E
READ_ROUTE = 0x0F
REGISTER_NAMES = {STATUS: "STATUS", READ_KEY: "READ_KEY", READ_MASK: "READ_MASK", READ_ROUTE: "READ_ROUTE"}

# STEP CODES
WRITE = 0x57
READ = 0x52
POLL = 0x4C
END = 0x45

# Bench timing of one transfer in ns, for the simulated-time watchdog.
WRITE_NS = 4160
READ_NS = 4960
MBIST_POLLS = 40


class ReadbackError(Exception):
    pass


# WORDS
def key_sram_word(row, slot):
    """A one walking over columns 47:0 with the row in columns 55:48 and the slot in 58:56."""
    return (1 << ((row + 8 * slot) % 48)) | (row << 48) | (slot << 56)


def route_sram_word(row, slot):
    """A one walking over bits 23:0 with the row in bits 31:24."""
    return (1 << ((row + 4 * slot) % 24)) | (row << 24)


def split_key_word(word):
    """Key and mask registers of a key SRAM word: key bit i is column 2i, mask bit i column 2i + 1."""
    key = 0
    mask = 0
    for i in range(32):
        key |= ((word >> (2 * i)) & 1) << i
        mask |= ((word >> (2 * i + 1)) & 1) << i
    return key, mask


def entry_words(row, slot, complement):
    key_word = key_sram_word(row, slot)
    route_word = route_sram_word(row, slot)
    if complement:
        key_word ^= (1 << 64) - 1
        route_word ^= (1 << 32) - 1
    key, mask = split_key_word(key_word)
    return key, mask, route_word


# STEPS
def step(code, address=0, data=0, mask=0, limit=0, note=""):
    return {"code": code, "address": address, "data": data, "mask": mask, "limit": limit, "note": note}


def readback_steps():
    """Two passes: the words in row and slot order, then their complements in reverse order.

    Each pass writes every entry before reading any, so an address bit stuck at either value leaves one row of
    each aliased pair holding its partner's word. The reverse order makes a slot select stuck at 1 take a later
    slot's word in one of the two passes, whichever slot it is."""
    steps = []
    for complement in (False, True):
        order = [(row, slot) for row in range(ROWS) for slot in range(SLOTS)]
        if complement:
            order.reverse()
        name = "complement pass" if complement else "first pass"
        for row, slot in order:
            key, mask, route = entry_words(row, slot, complement)
            steps += [step(WRITE, STAGE_KEY, key), step(WRITE, STAGE_MASK, mask), step(WRITE, STAGE_ROUTE, route),
                      step(WRITE, TABLE_WRITE, (slot << 8) | row)]
        for row, slot in order:
            key, mask, route = entry_words(row, slot, complement)
            where = f"{name}, row {row} slot {slot}"
            steps += [step(WRITE, TABLE_READ, (slot << 8) | row),
                      step(READ, READ_KEY, key, 0xFFFFFFFF, note=where),
                      step(READ, READ_MASK, mask, 0xFFFFFFFF, note=where),
                      step(READ, READ_ROUTE, route, 0xFFFFFFFF, note=where)]
    steps.append(step(END))
    return steps


def mbist_steps():
    return [step(WRITE, CTRL, 0),
            step(WRITE, MBIST, 1),
            step(POLL, STATUS, 0x1, 0x3, limit=MBIST_POLLS, note="MBIST done"),
            step(READ, STATUS, 0x1, 0x3FFF, note="MBIST result"),
            step(END)]


def write_steps(steps, path):
    if len(steps) > STEP_LIMIT:
        raise ReadbackError(f"{len(steps)} steps, the bench holds {STEP_LIMIT}")
    lines = [f"{s['code']:02x}{s['address']:02x}{s['limit']:04x}{s['data']:08x}{s['mask']:08x}" for s in steps]
    path.write_text("\n".join(lines) + "\n")


def simulated_limit_us(steps):
    total = 0
    for s in steps:
        if s["code"] == WRITE:
            total += WRITE_NS
        elif s["code"] == READ:
            total += READ_NS
        elif s["code"] == POLL:
            total += READ_NS * s["limit"]
    return 1.2 * total / 1000 + 100


# RESULT CHECK
def failing_srams(status):
    bits = (status >> 2) & 0xFFF
    names = [f"key {s}" for s in range(6) if bits >> s & 1] + [f"route {s}" for s in range(6) if bits >> (6 + s) & 1]
    return ", ".join(names) or "none"


def describe(steps, index, value):
    expected = steps[index]
    register = REGISTER_NAMES.get(expected["address"], f"{expected['address']:02x}")
    text = (f"step {index} ({expected['note']}): {register} reads {value:08x}, "
            f"expected {expected['data']:08x} under {expected['mask']:08x}")
    if expected["address"] == STATUS:
        text += f", mbist_fail {failing_srams(value)}"
    else:
        text += f", bits {(value ^ expected['data']) & expected['mask']:08x} differ"
    return text


def check_log(steps, text):
    """Outcome of one run from its log, with every read compared here against the steps.

    A run passes when it reaches the end step with every read and poll matching, and fails at its first wrong read
    or poll. Anything else is an error: a missing or unparsed line, a bench or simulator error, a watchdog."""
    reads = {}
    polls = {}
    stopped = None
    ended = None
    simulated_ns = None
    for line in text.splitlines():
        if not line.strip() or line.startswith("- ") or line.startswith("START "):
            continue
        read = re.fullmatch(r"READ (\d+) ([0-9a-f]{8})", line)
        poll = re.fullmatch(r"POLL (\d+) (\d+) ([0-9a-f]{8})", line)
        stop = re.match(r"(MISMATCH|TIMEOUT) (\d+) at ([\d.]+) ns", line)
        end = re.fullmatch(r"END (\d+) ([\d.]+)", line)
        if read:
            reads[int(read.group(1))] = int(read.group(2), 16)
        elif poll:
            polls[int(poll.group(1))] = (int(poll.group(2)), int(poll.group(3), 16))
        elif stop:
            stopped = (stop.group(1), int(stop.group(2)), line)
            simulated_ns = float(stop.group(3))
        elif end:
            ended = int(end.group(1))
            simulated_ns = float(end.group(2))
        elif line.startswith("WATCHDOG") or line.startswith("BENCH ERROR"):
            raise ReadbackError(f"the bench stopped the run: {line}")
        else:
            raise ReadbackError(f"unparsed line {line!r}")

    # FIRST WRONG STEP
    first = None
    for index, s in enumerate(steps):
        if s["code"] == READ:
            if index not in reads:
                break
            if (reads[index] ^ s["data"]) & s["mask"]:
                first = (index, describe(steps, index, reads[index]))
                break
        elif s["code"] == POLL:
            if index not in polls:
                break
            count, value = polls[index]
            if (value ^ s["data"]) & s["mask"]:
                first = (index, f"step {index} ({s['note']}): register {s['address']:02x} reads {value:08x} "
                                f"after {count} reads, expected {s['data']:08x} under {s['mask']:08x}")
                break
        elif s["code"] == END:
            break

    # VERDICT
    result = {"simulated_us": None if simulated_ns is None else simulated_ns / 1000,
              "reads": len(reads), "step": None, "detail": ""}
    if first is not None:
        if stopped is None or stopped[1] != first[0]:
            raise ReadbackError(f"the bench and the check disagree: {first[1]}; bench: "
                                f"{stopped[2] if stopped else 'no stop'}")
        result.update(outcome="fail", step=first[0], detail=first[1])
    elif stopped is not None:
        if "spi_miso not zero" not in stopped[2]:
            raise ReadbackError(f"the bench stopped where the check finds no mismatch: {stopped[2]}")
        result.update(outcome="fail", step=stopped[1], detail=stopped[2])
    elif ended == len(steps) - 1 and steps[ended]["code"] == END:
        missing = [index for index, s in enumerate(steps) if s["code"] == READ and index not in reads]
        if missing:
            raise ReadbackError(f"the run ended without reading step {missing[0]}")
        result.update(outcome="pass")
    else:
        raise ReadbackError("the run stopped before its end step")
    return result


# NETLIST AND MODELS
def kit_file(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ReadbackError("PDK_ROOT is not set")
    path = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise ReadbackError(f"missing kit file {path}")
    return path


def run(command, log, timeout, what):
    """One tool run in its own process group, killed whole at the time-out."""
    with open(log, "w") as stream:
        process = subprocess.Popen([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ReadbackError(f"{what} ran past the time-out of {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if code:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise ReadbackError(f"{what} stopped with code {code} ({last[0].strip()}), see {log}")
    return text


def netlist_file(source, out, timeout):
    if not source.exists():
        raise ReadbackError(f"missing netlist {source}")
    if source.suffix != ".odb":
        return source
    netlist = out / "netlist.v"
    script = out / "netlist.tcl"
    script.write_text(f"read_db {source.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    netlist.unlink(missing_ok=True)
    run(["openroad", "-exit", "-no_init", "-threads", "4", script], out / "netlist.log", timeout, "openroad")
    if not netlist.exists():
        raise ReadbackError(f"openroad wrote no {netlist}")
    return netlist


def model_files(out):
    kit_file("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = out / "cells.v"
    scan_shift.write_cell_models(cells)

    # Verilator settles the whole clock tree before any flop takes its edge, so the flop models drop the 0.1 ns
    # delay that Icarus needs. Kept, it would make each of the 9,000 flops a timed process.
    text = cells.read_text().replace("<= #0.1 ", "<= ")
    if re.search(r"#\s*[\d(]", text):
        raise ReadbackError(f"{cells}: a delay is left in the cell models")
    cells.write_text(text)
    return [cells, kit_file("sg13g2_io", "verilog", "sg13g2_io.v"),
            kit_file("sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
            kit_file("sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
            kit_file("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def compile_bench(netlist, models, out, jobs, timeout):
    folder = out / "verilator"
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "readback"
    binary.unlink(missing_ok=True)

    # The pads' inout pins sit on the chip's input ports, which Verilator reports as ASSIGNIN.
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "0", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL",
               "--top-module", "readback_tb", "--Mdir", folder, "-o", "readback", "-j", str(jobs),
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2",
               BENCH, netlist] + models
    run(command, folder / "compile.log", timeout, "verilator compile")
    if not binary.exists():
        raise ReadbackError(f"verilator wrote no {binary}")
    return binary


def simulate(binary, steps, step_file, log, timeout, fault=None):
    command = [binary, f"+steps={step_file}", f"+limit_us={simulated_limit_us(steps):.0f}"]
    if fault is not None:
        command.append(f"+fault={fault}")
    start = time.time()
    text = run(command, log, timeout, f"simulation {log.name}")
    result = check_log(steps, text)
    result["seconds"] = time.time() - start
    return result


# SRAM INPUTS
def constant_inputs(netlist):
    """SRAM functional-port pins whose net comes from a tie cell, through buffers or not."""
    try:
        design = reader.read_netlist(netlist)
    except reader.NetlistError as error:
        raise ReadbackError(str(error))
    driver = {}
    for cell, name, pins in design["instances"]:
        for pin, net in pins.items():
            if pin in ("X", "Y", "L_HI", "L_LO"):
                driver[net] = (cell, name, pin, pins)
    found = {}
    for cell, name, pins in design["instances"]:
        if not cell.startswith("RM_IHPSG13"):
            continue
        for pin, net in pins.items():
            if pin.startswith("A_BIST") or pin.startswith("A_DOUT") or pin == "A_CLK":
                continue
            source = driver.get(net)
            while source and re.match(r"sg13g2_buf_\d+$", source[0]):
                source = driver.get(source[3]["A"])
            if source and source[0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                group = re.sub(r"\[\d+\]$", "", pin)
                found.setdefault((cell, group, source[0]), set()).add((name, pin))
    return found


# FAULTS
def read_faults(path):
    if not path.exists():
        raise ReadbackError(f"missing fault list {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if not set(FAULT_COLUMNS) <= set(header):
        raise ReadbackError(f"{path}: header lacks {' '.join(sorted(set(FAULT_COLUMNS) - set(header)))}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(header, line.split("\t")))
        if len(line.split("\t")) != len(header) or fields["value"] not in ("0", "1"):
            raise ReadbackError(f"{path}:{number}: unparsed fault line {line!r}")
        rows.append({column: fields[column] for column in FAULT_COLUMNS})
    return rows


def draw_faults(rows, sizes, seed):
    generator = random.Random(seed)
    drawn = []
    for part in PARTS:
        credited = [row for row in rows if row["part"] == part]
        if not credited:
            raise ReadbackError(f"the fault list credits no fault to part {part}")
        drawn += generator.sample(credited, min(sizes[part], len(credited)))
    return drawn


def added_fault(text):
    fields = text.split("/")
    if len(fields) != 4 or fields[2] not in ("0", "1") or fields[3] not in PARTS:
        raise argparse.ArgumentTypeError(f"{text!r} is not INSTANCE/PIN/VALUE/PART")
    return dict(zip(["instance", "pin", "value", "part"], fields))


def add_faults(rows, added):
    """Chosen faults with their class from the list, where it has them."""
    listed = {(row["instance"], row["pin"], row["value"]): row for row in rows}
    chosen = []
    for fault in added:
        row = listed.get((fault["instance"], fault["pin"], fault["value"]))
        chosen.append({"fault": row["fault"] if row else "-", "class": row["class"] if row else "-",
                       "representative": row["representative"] if row else "-", **fault})
    return chosen


def inject(netlist, drawn, out, timeout):
    listing = out / "sample.tsv"
    listing.write_text("\t".join(FAULT_COLUMNS) + "\n"
                       + "".join("\t".join(row[column] for column in FAULT_COLUMNS) + "\n" for row in drawn))
    injected = out / "injected.v"
    injected.unlink(missing_ok=True)
    if not INJECT.exists():
        raise ReadbackError(f"missing {INJECT}")
    run([sys.executable, INJECT, "--netlist", netlist, "--faults", listing, "--out", injected],
        out / "inject.log", timeout, "inject.py")
    if not injected.exists():
        raise ReadbackError(f"inject.py wrote no {injected}")
    return injected


# REPORT
def write_results(results, path):
    columns = ["fault", "instance", "pin", "value", "class", "part", "result", "step", "detail", "simulated_us",
               "seconds", "other_part"]
    lines = ["\t".join(columns)]
    for row in results:
        lines.append("\t".join(str(row.get(column, "-")) for column in columns))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="SPI table read-back and MBIST on a gate netlist, with faults")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--faults", type=Path, help="fault list to draw the spi and mbist faults from")
    parser.add_argument("--sample", type=int, default=8, help="faults drawn for each part")
    parser.add_argument("--mbist-sample", type=int, help="faults drawn for MBIST, if not --sample")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each compile or simulation")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"parallel simulations, at most {MAX_JOBS}")
    parser.add_argument("--add", type=added_fault, action="append", default=[], metavar="INSTANCE/PIN/VALUE/PART",
                        help="a fault to inject besides the sample, run through the part named")
    parser.add_argument("--cross", action=argparse.BooleanOptionalAction, default=True,
                        help="run a fault that escapes its part through the other part")
    args = parser.parse_args()
    start = time.time()
    try:
        if not 1 <= args.jobs <= MAX_JOBS:
            raise ReadbackError(f"--jobs must be 1 to {MAX_JOBS}")
        if args.mbist_sample is None:
            args.mbist_sample = args.sample
        if min(args.sample, args.mbist_sample) < 0:
            raise ReadbackError("a sample size must be 0 or more")
        for tool in ["verilator", "make"] + (["openroad"] if args.netlist.suffix == ".odb" else []):
            if not shutil.which(tool):
                raise ReadbackError(f"{tool} is not installed")
        args.out.mkdir(parents=True, exist_ok=True)
        failures = run_all(args, start)
    except ReadbackError as error:
        print(f"readback FAIL: {error}")
        sys.exit(1)
    if failures:
        print(f"readback FAIL: {failures}")
        sys.exit(1)
    print(f"readback PASS ({time.time() - start:.0f} s)")


def run_all(args, start):
    # STIMULUS
    programs = {"spi": readback_steps(), "mbist": mbist_steps()}
    step_files = {}
    for part, steps in programs.items():
        step_files[part] = args.out / f"{part}.hex"
        write_steps(steps, step_files[part])
    print(f"steps: read-back {len(programs['spi'])}, MBIST {len(programs['mbist'])}")

    # NETLIST
    models = model_files(args.out)
    netlist = netlist_file(args.netlist, args.out, args.timeout)
    constants = constant_inputs(netlist)
    for (cell, pin, tie), pins in sorted(constants.items()):
        macros = len({name for name, _ in pins})
        print(f"fixed SRAM input: {pin} of {macros} {cell} ({len(pins)} pins) from {tie}")
    drawn = []
    if args.add and not args.faults:
        raise ReadbackError("--add needs --faults")
    if args.faults:
        rows = read_faults(args.faults)
        sizes = {"spi": args.sample, "mbist": args.mbist_sample}
        drawn = draw_faults(rows, sizes, args.seed) + add_faults(rows, args.add)
        netlist = inject(netlist, drawn, args.out, args.timeout)
        print(f"faults: {len(drawn) - len(args.add)} drawn with seed {args.seed} and {len(args.add)} added, "
              f"in {netlist}")
    binary = compile_bench(netlist, models, args.out, args.jobs, args.timeout)
    print(f"compile: {time.time() - start:.0f} s")

    # GOOD RUNS
    # With faults injected, these run on the rewritten netlist with no fault selected.
    logs = args.out / "logs"
    logs.mkdir(exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        good = dict(zip(PARTS, pool.map(lambda part: simulate(binary, programs[part], step_files[part],
                                                              logs / f"good_{part}.log", args.timeout), PARTS)))
    for part in PARTS:
        result = good[part]
        print(f"good {part}: {result['outcome']}, {result['reads']} reads, {result['simulated_us']:.0f} us simulated, "
              f"{result['seconds']:.0f} s {result['detail']}")
    problems = [f"the good {part} run fails: {good[part]['detail']}" for part in PARTS
                if good[part]["outcome"] != "pass"]
    if problems or not drawn:
        return "; ".join(problems)

    # FAULT RUNS
    def one(index):
        row = drawn[index]
        result = {column: row[column] for column in ("fault", "instance", "pin", "value", "class", "part")}
        try:
            outcome = simulate(binary, programs[row["part"]], step_files[row["part"]],
                               logs / f"fault_{index}_{row['part']}.log", args.timeout, index)
            caught = outcome["outcome"] == "fail"
            result.update(result="caught" if caught else "escaped", step=outcome["step"] if caught else "-",
                          detail=outcome["detail"] if caught else "every read matched",
                          simulated_us=f"{outcome['simulated_us']:.0f}", seconds=f"{outcome['seconds']:.0f}")
            if not caught and args.cross:
                other = "mbist" if row["part"] == "spi" else "spi"
                cross = simulate(binary, programs[other], step_files[other], logs / f"fault_{index}_{other}.log",
                                 args.timeout, index)
                result["other_part"] = f"{other} {'caught' if cross['outcome'] == 'fail' else 'escaped'}"
        except ReadbackError as error:
            result.update(result="error", detail=str(error))
        print(f"fault {index} ({row['instance']}/{row['pin']} stuck at {row['value']}, {row['part']}): "
              f"{result['result']} {result.get('detail', '')} ({result.get('seconds', '-')} s)", flush=True)
        return result

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, range(len(drawn))))
    write_results(results, args.out / "results.tsv")

    # SUMMARY
    problems = []
    for part in PARTS:
        mine = [row for row in results if row["part"] == part]
        caught = sum(row["result"] == "caught" for row in mine)
        print(f"{part}: {caught} of {len(mine)} faults caught")
        for row in mine:
            if row["result"] != "caught":
                problems.append(f"{row['instance']}/{row['pin']} stuck at {row['value']} {row['result']} in {part}"
                                + (f" ({row['other_part']})" if row.get("other_part") else ""))
    print(f"results in {args.out / 'results.tsv'} ({time.time() - start:.0f} s)")
    return "; ".join(problems)


if __name__ == "__main__":
    main()
