#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
import scan_shift  # noqa: E402

BENCH = HERE / "apply_tb.sv"
INJECT = HERE / "inject.py"
PARTS = ["chain test", "capture core_clk", "capture link_clk", "capture spi_sclk", "reset"]
KIND_PART = {"chain_test": 0, "capture core_clk": 1, "capture link_clk": 2, "capture spi_sclk": 3, "reset": 4}
PROCEDURES = {"capture_core_clk": "capture core_clk", "capture_link_clk": "capture link_clk",
              "capture_spi_sclk": "capture spi_sclk", "reset_pulse": "reset"}
CLOCKS = ["core_clk", "link_clk", "spi_sclk"]
EXIT_CYCLES = 16
REPORT_LINES = 10
MAX_JOBS = 4
SCAN_PARTS = ("chain", "capture", "reset")


class ApplyError(Exception):
    pass


def step(name, start):
    print(f"{name}: {time.time() - start:.1f} s", flush=True)


# PATTERN FILE
NAME = r'"([^"]+)"'
ASSIGNMENT = re.compile(r'\s*"([^"]+)"\s*=\s*([01HLX]+)\s*;')
STATEMENTS = {
    "stil": re.compile(r"STIL\s+1\.0\s*;"),
    "header": re.compile(r'Header\s*\{\s*(?:Title\s+"[^"]*"\s*;\s*)?(?:Source\s+"[^"]*"\s*;\s*)?\}'),
    "signals": re.compile(r"Signals\s*\{((?:\s*\"[^\"]+\"\s+(?:In|Out)\s*;)*)\s*\}"),
    "groups": re.compile(r"SignalGroups\s*\{((?:\s*\"[^\"]+\"\s*=\s*'[^']*'\s*;)*)\s*\}"),
    "structures": re.compile(r"ScanStructures\s*\{"),
    "chain": re.compile(rf"ScanChain\s+{NAME}\s*\{{\s*ScanLength\s+(\d+)\s*;\s*ScanIn\s+{NAME}\s*;"
                        rf"\s*ScanOut\s+{NAME}\s*;\s*ScanCells((?:\s+{NAME})*)\s*;\s*\}}"),
    "pattern": re.compile(rf"Pattern\s+{NAME}\s*\{{"),
    "annotation": re.compile(r"Ann\s*\{\*(.*)\*\}"),
    "call": re.compile(rf"Call\s+{NAME}\s*\{{((?:\s*\"[^\"]+\"\s*=\s*[01HLX]+\s*;)*)\s*\}}"),
    "close": re.compile(r"\}"),
}
SECTION_ORDER = [None, "stil", "header", "signals", "groups", "structures", "pattern"]


def read_patterns(path):
    """Signals, groups, chains and the calls of the pattern file, each call with its pattern annotation."""
    if not path.exists():
        raise ApplyError(f"missing pattern file {path}")
    signals = {}
    groups = {}
    chains = []
    calls = []
    section = None
    inside = False
    annotation = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            kind = next((kind for kind, pattern in STATEMENTS.items() if pattern.fullmatch(text)), None)
            where = f"{path}:{number}"
            if kind is None:
                raise ApplyError(f"{where}: unparsed line {text[:80]!r}")
            match = STATEMENTS[kind].fullmatch(text)

            # SECTIONS
            if kind in SECTION_ORDER:
                expected = SECTION_ORDER[SECTION_ORDER.index(section) + 1] if section != "pattern" else "nothing"
                if inside or kind != expected:
                    raise ApplyError(f"{where}: {kind} statement where {expected} is expected")
                section = kind
                inside = kind in ("structures", "pattern")
                if kind == "signals":
                    for name, direction in re.findall(r'"([^"]+)"\s+(In|Out)', match.group(1)):
                        if name in signals:
                            raise ApplyError(f"{where}: signal {name} declared twice")
                        signals[name] = direction
                elif kind == "groups":
                    for group, members in re.findall(r"\"([^\"]+)\"\s*=\s*'([^']*)'", match.group(1)):
                        if not re.fullmatch(r'\s*"[^"]+"(?:\s*\+\s*"[^"]+")*\s*', members):
                            raise ApplyError(f"{where}: unparsed group {group}")
                        groups[group] = re.findall(NAME, members)
                continue
            if kind == "close":
                if not inside:
                    raise ApplyError(f"{where}: unexpected closing brace")
                inside = False
                continue
            if kind == "chain":
                if section != "structures" or not inside:
                    raise ApplyError(f"{where}: ScanChain outside ScanStructures")
                chains.append({"name": match.group(1), "length": int(match.group(2)), "scan_in": match.group(3),
                               "scan_out": match.group(4), "cells": re.findall(NAME, match.group(5)),
                               "line": number})
                continue
            if section != "pattern" or not inside:
                raise ApplyError(f"{where}: {kind} outside the Pattern block")

            # PATTERN BLOCK
            if kind == "annotation":
                words = match.group(1).split()
                if words and words[0] == "pattern":
                    named = re.fullmatch(r"pattern (\d+) (chain_test|capture core_clk|capture link_clk"
                                         r"|capture spi_sclk|reset)", " ".join(words))
                    if not named:
                        raise ApplyError(f"{where}: unparsed pattern annotation {match.group(1).strip()!r}")
                    if annotation:
                        raise ApplyError(f"{where}: pattern {annotation[0]} has no load_unload")
                    annotation = (int(named.group(1)), named.group(2))
                continue
            body = match.group(2)
            values = {}
            for key, value in ASSIGNMENT.findall(body):
                if key in values:
                    raise ApplyError(f"{where}: {key} given twice")
                values[key] = value
            calls.append({"procedure": match.group(1), "values": values, "annotation": annotation,
                          "line": number})
            annotation = None
    if section != "pattern" or inside:
        raise ApplyError(f"{path}: file ends inside or before the Pattern block")
    if annotation:
        raise ApplyError(f"{path}: pattern {annotation[0]} has no load_unload")
    return check_patterns(path, signals, groups, chains, calls)


def check_patterns(path, signals, groups, chains, calls):
    inputs = groups.get("_pi")
    outputs = groups.get("_po")
    if inputs is None or outputs is None or set(groups) != {"_pi", "_po"}:
        raise ApplyError(f"{path}: SignalGroups must hold exactly _pi and _po")
    if sorted(inputs) != sorted(name for name, direction in signals.items() if direction == "In"):
        raise ApplyError(f"{path}: _pi is not the list of In signals")
    if sorted(outputs) != sorted(name for name, direction in signals.items() if direction == "Out"):
        raise ApplyError(f"{path}: _po is not the list of Out signals")
    for name in ["test_mode", "scan_en", "rst_n"]:
        if name not in inputs:
            raise ApplyError(f"{path}: no input {name}")
    if not any(clock in inputs for clock in CLOCKS):
        raise ApplyError(f"{path}: none of the clocks {', '.join(CLOCKS)} is an input")

    # CHAINS
    if not chains:
        raise ApplyError(f"{path}: no scan chain")
    names = set()
    for chain in chains:
        where = f"{path}:{chain['line']}: chain {chain['name']}"
        if chain["name"] in names or chain["name"].startswith("so"):
            raise ApplyError(f"{where}: name is repeated or starts with so")
        names.add(chain["name"])
        if chain["length"] < 1 or len(chain["cells"]) not in (chain["length"], chain["length"] + 1):
            raise ApplyError(f"{where}: {len(chain['cells'])} cells for ScanLength {chain['length']}")
        if signals.get(chain["scan_in"]) != "In" or signals.get(chain["scan_out"]) != "Out":
            raise ApplyError(f"{where}: scan ports {chain['scan_in']} and {chain['scan_out']} are not In and Out")
        if chain["scan_in"] in CLOCKS + ["test_mode", "scan_en", "rst_n", "spi_cs_n"]:
            raise ApplyError(f"{where}: scan input {chain['scan_in']} is a control input")
    for port in ("scan_in", "scan_out"):
        if len({chain[port] for chain in chains}) != len(chains):
            raise ApplyError(f"{path}: two chains share a {port.replace('_', ' ')}")
    lengths = {chain["name"]: chain["length"] for chain in chains}

    # CALLS
    patterns = []
    loaded = None
    for index, call in enumerate(calls):
        where = f"{path}:{call['line']}"
        values = call["values"]
        procedure = call["procedure"]
        if procedure == "load_unload":
            for key, value in values.items():
                chain = key[2:] if key.startswith("so") and key[2:] in lengths else key
                if chain not in lengths:
                    raise ApplyError(f"{where}: \"{key}\" is not a scan chain")
                role, symbols = ("unload", "HLX") if key != chain else ("load", "01")
                if len(value) != lengths[chain] or value.strip(symbols):
                    raise ApplyError(f"{where}: the {role} of chain {chain} needs {lengths[chain]} characters "
                                     f"of {symbols}")
            unloads = [key for key in values if key.startswith("so") and key[2:] in lengths]
            if unloads and len(unloads) != len(chains):
                raise ApplyError(f"{where}: unload strings for {len(unloads)} of {len(chains)} chains")
            if loaded is None and unloads:
                raise ApplyError(f"{where}: unload with no pattern loaded")
            if loaded is not None:
                if not unloads:
                    raise ApplyError(f"{where}: pattern {loaded['number']} is never unloaded")
                if loaded["kind"] != "chain_test" and loaded["procedure"] is None:
                    raise ApplyError(f"{where}: pattern {loaded['number']} ({loaded['kind']}) has no capture")
                loaded["unloads"].append(index)
                loaded["unload"] = index

            # A chain test runs on over unannotated loads, each unloading the one before.
            last = index == len(calls) - 1
            if call["annotation"]:
                number, kind = call["annotation"]
                if patterns and number != patterns[-1]["number"] + 1:
                    raise ApplyError(f"{where}: pattern {number} follows pattern {patterns[-1]['number']}")
                loaded = {"number": number, "kind": kind, "part": KIND_PART[kind], "load": index,
                          "procedure": None, "unload": None, "unloads": []}
                patterns.append(loaded)
            elif last:
                loaded = None
            elif not loaded or loaded["kind"] != "chain_test":
                raise ApplyError(f"{where}: load_unload without a pattern annotation outside the chain test")
        elif procedure in PROCEDURES:
            if loaded is None or loaded["procedure"] is not None or PROCEDURES[procedure] != loaded["kind"]:
                raise ApplyError(f"{where}: {procedure} does not follow the load of a "
                                 f"{PROCEDURES[procedure]} pattern")
            if call["annotation"]:
                raise ApplyError(f"{where}: pattern annotation before a {procedure}")
            wanted = {"_pi"} if procedure == "reset_pulse" else {"_pi", "_po"}
            if set(values) != wanted:
                raise ApplyError(f"{where}: {procedure} needs exactly {' and '.join(sorted(wanted))}")
            if len(values["_pi"]) != len(inputs) or values["_pi"].strip("01"):
                raise ApplyError(f"{where}: _pi needs {len(inputs)} characters of 01")
            if "_po" in values and (len(values["_po"]) != len(outputs) or values["_po"].strip("HLX")):
                raise ApplyError(f"{where}: _po needs {len(outputs)} characters of HLX")
            check_presets(where, procedure, dict(zip(inputs, values["_pi"])))
            loaded["procedure"] = index
        else:
            raise ApplyError(f"{where}: unknown procedure {procedure}")
    if not patterns:
        raise ApplyError(f"{path}: no pattern")
    if loaded is not None:
        raise ApplyError(f"{path}: the last call does not unload pattern {loaded['number']}")
    return {"inputs": inputs, "outputs": outputs, "chains": chains, "calls": calls, "patterns": patterns,
            "depth": max(lengths.values())}


def check_presets(where, procedure, values):
    wanted = {clock: "1" for clock in CLOCKS if clock in values}
    wanted.update({"test_mode": "1", "scan_en": "0", "rst_n": "0" if procedure == "reset_pulse" else "1"})
    wrong = [f"{name}={values[name]}" for name, value in wanted.items() if values[name] != value]
    if wrong:
        raise ApplyError(f"{where}: {procedure} holds {', '.join(wrong)} against the protocol")


# CYCLE TABLE
def bits(text, one):
    return np.frombuffer(text.encode(), np.uint8) == ord(one)


def build_table(program, first, count):
    """Table columns and the segments that map a cycle back to its call, for patterns first to first + count."""
    patterns = program["patterns"]
    numbers = [pattern["number"] for pattern in patterns]
    if first not in numbers:
        raise ApplyError(f"no pattern {first} in the file (patterns {numbers[0]} to {numbers[-1]})")
    start = numbers.index(first)
    window = patterns[start:start + (count if count is not None else len(patterns))]
    if count is not None and len(window) < count:
        raise ApplyError(f"the file holds {len(window)} patterns from pattern {first}, not {count}")
    inputs = {name: index for index, name in enumerate(program["inputs"])}
    outputs = {name: index for index, name in enumerate(program["outputs"])}
    if len(inputs) > 64 or len(outputs) > 64:
        raise ApplyError("the bench table packs at most 64 inputs and 64 outputs")

    def mask(*names):
        return sum(1 << inputs[name] for name in names if name in inputs)

    clocks = mask(*CLOCKS)
    shift = mask("test_mode", "scan_en", "rst_n", "spi_cs_n") | clocks
    depth = program["depth"]
    owner = {}
    for pattern in window:
        owner[pattern["load"]] = pattern
        if pattern["procedure"] is not None:
            owner[pattern["procedure"]] = pattern
    unloaded = {index: pattern for pattern in window for index in pattern["unloads"]}

    columns = {name: [] for name in ("part", "strobe", "drive", "pulse", "expected", "care")}
    segments = []
    care_bits = [0] * len(PARTS)
    cycle = 0

    def add(length, part, strobe, drive, pulse, expected=0, care=0):
        for name, value in (("part", part), ("strobe", strobe), ("drive", drive), ("pulse", pulse),
                            ("expected", expected), ("care", care)):
            columns[name].append(value if isinstance(value, np.ndarray) else np.full(length, value, np.uint64))

    for index in range(window[0]["load"], window[-1]["unload"] + 1):
        call = program["calls"][index]
        values = call["values"]
        checked = unloaded.get(index) if index != window[0]["load"] else None
        pattern = owner.get(index) or checked
        if call["procedure"] == "load_unload":
            drive = np.full(depth, shift, np.uint64)
            expected = np.zeros(depth, np.uint64)
            care = np.zeros(depth, np.uint64)
            for chain in program["chains"]:
                length = chain["length"]
                load = values.get(chain["name"])
                if load:
                    drive[depth - length:] |= bits(load, "1").astype(np.uint64) << np.uint64(inputs[chain["scan_in"]])
                unload = values.get("so" + chain["name"])
                if checked and unload:
                    position = np.uint64(outputs[chain["scan_out"]])
                    expected[:length] |= bits(unload, "H").astype(np.uint64) << position
                    care[:length] |= (~bits(unload, "X")).astype(np.uint64) << position
                    care_bits[checked["part"]] += length - unload.count("X")
            add(depth, (checked or pattern)["part"], 2, drive, clocks, expected, care)
            segments.append({"start": cycle, "call": call, "pattern": checked, "length": depth})
            cycle += depth
        elif call["procedure"] == "reset_pulse":
            drive = int(values["_pi"][::-1], 2)
            add(1, pattern["part"], 0, drive, 0)
            add(1, pattern["part"], 0, drive | mask("rst_n"), 0)
            segments.append({"start": cycle, "call": call, "pattern": pattern, "length": 2})
            cycle += 2
        else:
            clock = call["procedure"][len("capture_"):]
            if clock not in inputs:
                raise ApplyError(f"line {call['line']}: {call['procedure']} on a design without {clock}")
            drive = int(values["_pi"][::-1], 2)
            expected = int("".join("1" if c == "H" else "0" for c in values["_po"])[::-1], 2)
            care = int("".join("0" if c == "X" else "1" for c in values["_po"])[::-1], 2)
            care_bits[pattern["part"]] += bin(care).count("1")
            add(1, pattern["part"], 1, drive, mask(clock), expected, care)
            segments.append({"start": cycle, "call": call, "pattern": pattern, "length": 1})
            cycle += 1

    # The program ends with the chip in reset for 16 shift clocks before test mode drops.
    add(EXIT_CYCLES, 0, 0, shift & ~mask("rst_n"), clocks)
    add(1, 0, 0, shift & ~mask("rst_n", "test_mode", *CLOCKS) | clocks, 0)
    segments.append({"start": cycle, "call": None, "pattern": None, "length": EXIT_CYCLES + 1})
    cycle += EXIT_CYCLES + 1
    table = {name: np.concatenate(parts) for name, parts in columns.items()}
    return {"table": table, "segments": segments, "cycles": cycle, "care_bits": care_bits, "window": window}


def write_table(table, path):
    with open(path, "w") as stream:
        columns = [table[name].tolist() for name in ("part", "strobe", "drive", "pulse", "expected", "care")]
        stream.writelines(f"{part} {strobe} {drive:x} {pulse:x} {expected:x} {care:x}\n"
                          for part, strobe, drive, pulse, expected, care in zip(*columns))


# NETLIST PORTS
def read_ports(netlist):
    """Top module name and its ports in order, each as (name, direction, msb, lsb)."""
    text = netlist.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = list(re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S))
    if not modules:
        raise ApplyError(f"{netlist}: no module")
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             modules[-1].group(2)):
        direction, msb, lsb, names = match.groups()
        if direction == "inout":
            raise ApplyError(f"{netlist}: inout port {names.strip()}")
        for name in names.split(","):
            if not re.fullmatch(r"[A-Za-z_]\w*", name.strip()):
                raise ApplyError(f"{netlist}: unparsed port {name.strip()!r}")
            ports.append((name.strip(), direction, None if msb is None else int(msb),
                          None if lsb is None else int(lsb)))
    if not ports:
        raise ApplyError(f"{netlist}: top module {modules[-1].group(1)} has no ports")
    return modules[-1].group(1), ports


def write_instance(program, top, ports, path):
    """The bench's instance of the top, each port bit tied to its place in the _pi or _po vector."""
    places = {"input": {name: index for index, name in enumerate(program["inputs"])},
              "output": {name: index for index, name in enumerate(program["outputs"])}}
    vector = {"input": "inputs", "output": "outputs"}
    lines = [f"{top} dut ("]
    seen = set()
    for name, direction, msb, lsb in ports:
        bit_names = [name] if msb is None else [f"{name}[{bit}]" for bit in
                                                 (range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))]
        missing = [bit for bit in bit_names if bit not in places[direction]]
        if missing:
            raise ApplyError(f"netlist {direction} {missing[0]} is not a pattern file {direction}")
        seen.update(bit_names)
        members = [f"{vector[direction]}[{places[direction][bit]}]" for bit in bit_names]
        lines.append(f"    .{name}({members[0] if msb is None else '{' + ', '.join(members) + '}'}),")
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    extra = [name for name in program["inputs"] + program["outputs"] if name not in seen]
    if extra:
        raise ApplyError(f"pattern file signal {extra[0]} is not a port of {top}")
    path.write_text("\n".join(lines) + "\n")


# SIMULATION
def kit_file(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ApplyError("PDK_ROOT is not set")
    path = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise ApplyError(f"missing kit file {path}")
    return path


def model_files(netlist, out):
    kit_file("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = out / "cells.v"
    scan_shift.write_cell_models(cells)

    # Verilator gets flop models without the 0.1 ns delay, so the bench holds its only timed statements.
    text = cells.read_text().replace("<= #0.1 ", "<= ")
    if re.search(r"#\s*[\d(]", text):
        raise ApplyError(f"{cells}: a delay is left in the cell models for Verilator")
    flat = out / "cells_verilator.v"
    flat.write_text(text)

    sram = kit_file("sg13g2_sram", "verilog")
    memories = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))
    kit = [kit_file("sg13g2_io", "verilog", "sg13g2_io.v")]
    if memories:
        kit += [kit_file("sg13g2_sram", "verilog", f"{name}.v") for name in memories]
        kit.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return {"icarus": [cells] + kit, "verilator": [flat] + kit}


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
            raise ApplyError(f"{what} ran past the time-out of {timeout} s, see {log}")
    if code:
        raise ApplyError(f"{what} stopped with code {code}, see {log}")
    return log.read_text(errors="replace")


def compile_bench(simulator, netlist, models, program_sizes, out, threads, timeout):
    folder = out / simulator
    folder.mkdir(parents=True, exist_ok=True)
    inputs, outputs = program_sizes
    defines = [f"-DINPUT_COUNT={inputs}", f"-DOUTPUT_COUNT={outputs}", "-DFUNCTIONAL"]
    sources = [BENCH, netlist] + models[simulator]
    if simulator == "icarus":
        binary = folder / "apply.vvp"
        command = ["iverilog", "-g2012", *defines, f"-I{out}", "-s", "apply_tb", "-o", binary] + sources
    else:
        # The kit's pads tie a top-level input to their inout pad pin, which Verilator reports as ASSIGNIN.
        binary = folder / "apply"
        command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "0", "--x-initial", "unique",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
                   *defines, f"-I{out}", "--top-module", "apply_tb", "--Mdir", folder, "-o", "apply",
                   "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"] + sources
    binary.unlink(missing_ok=True)
    run(command, folder / "compile.log", timeout, f"{simulator} compile")
    if not binary.exists():
        raise ApplyError(f"{simulator} compile wrote no {binary}")
    if simulator == "icarus":
        return lambda *arguments: ["vvp", "-n", binary, *arguments]
    return lambda *arguments: [binary, *arguments]


def simulate(command, table, log, timeout, what, stop=False, fault=None):
    arguments = [f"+table={table}"] + (["+stop"] if stop else []) + ([f"+fault={fault}"] if fault is not None else [])
    text = run(command(*arguments), log, timeout, what)
    result = {"mismatches": [], "parts": {}, "done": None, "first": None}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("MISMATCH", "FIRST", "PART", "DONE"):
            continue
        if words[0] in ("MISMATCH", "FIRST") and len(words) == 5:
            entry = (int(words[1]), int(words[2]), words[3], words[4])
            if words[0] == "FIRST":
                result["first"] = entry
            else:
                result["mismatches"].append(entry)
        elif words[0] == "PART" and len(words) == 4:
            result["parts"][int(words[1])] = (int(words[2]), int(words[3]))
        elif words[0] == "DONE" and len(words) == 2:
            result["done"] = int(words[1])
        else:
            raise ApplyError(f"{what}: unparsed bench line {line!r} in {log}")
    if result["first"] is None and (result["done"] is None or len(result["parts"]) != len(PARTS)):
        raise ApplyError(f"{what}: the bench ended without its summary, see {log}")
    return result


# REPORT
def describe(program, plan, cycle, output, got, wanted):
    segments = plan["segments"]
    segment = segments[bisect.bisect_right([s["start"] for s in segments], cycle) - 1]
    pattern = segment["pattern"]
    name = program["outputs"][output]
    text = f"cycle {cycle}"
    if pattern:
        text = f"pattern {pattern['number']} ({pattern['kind']}) " + text
    call = segment["call"]
    if call and call["procedure"] == "load_unload":
        offset = cycle - segment["start"]
        chain = next((chain for chain in program["chains"] if chain["scan_out"] == name), None)
        if chain:
            cell = chain["cells"][len(chain["cells"]) - 1 - offset] if offset < chain["length"] else "-"
            text += f", chain {chain['name']} unload bit {offset} cell {cell}"
    else:
        text += f", output {name}"
    return text + f": got {got}, expected {wanted}"


def report(program, plan, result):
    window = plan["window"]
    failures = []
    print(f"{'part':<18} {'patterns':>8} {'bits':>12} {'mismatches':>10}")
    for index, part in enumerate(PARTS):
        applied = sum(1 for pattern in window if pattern["part"] == index)
        compared, mismatches = result["parts"][index]
        print(f"{part:<18} {applied:>8} {compared:>12} {mismatches:>10}")
        if mismatches:
            failures.append(f"{mismatches} mismatches in {part}")
        if applied and not compared:
            failures.append(f"no bit compared in {part}")
        if compared != plan["care_bits"][index]:
            failures.append(f"{part}: the bench compared {compared} bits of {plan['care_bits'][index]}")
    for cycle, output, got, wanted in result["mismatches"][:REPORT_LINES]:
        print("  " + describe(program, plan, cycle, output, got, wanted))
    if result["done"] != plan["cycles"]:
        failures.append(f"the bench ran {result['done']} cycles, the file implies {plan['cycles']}")
    print(f"cycles: {result['done']} of {plan['cycles']}")
    return failures


# FAULTS
def read_fault_list(path):
    if not path.exists():
        raise ApplyError(f"missing fault list {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    for column in ("instance", "pin", "value", "class", "part"):
        if column not in header:
            raise ApplyError(f"{path}: no column {column} in the header")
    faults = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ApplyError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        faults.append(dict(zip(header, fields)))
    return faults


def select_faults(faults, indices, sample):
    selected = []
    for text in indices or []:
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", text)
        if not match:
            raise ApplyError(f"unparsed fault index {text!r}")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        selected += range(low, high + 1)
    if sample:
        detected = [index for index, fault in enumerate(faults)
                    if fault["class"] == "detected" and fault["part"] in SCAN_PARTS]
        if not detected:
            raise ApplyError("the fault list holds no fault detected by the scan program")
        step_size = max(len(detected) / sample, 1)
        selected += sorted({detected[int(k * step_size)] for k in range(min(sample, len(detected)))})
    selected = sorted(set(selected))
    if not selected:
        raise ApplyError("no fault selected: give --fault-index or --fault-sample")
    if selected[-1] >= len(faults):
        raise ApplyError(f"fault {selected[-1]} is past the end of the list ({len(faults)} faults)")
    return selected


def inject_faults(args, selected, out):
    faulty = out / "faulty.v"
    faulty.unlink(missing_ok=True)
    command = [sys.executable, INJECT, "--netlist", args.netlist, "--faults", args.faults, "--out", faulty,
               "--select", *[str(index) for index in selected]]
    run(command, out / "inject.log", args.timeout, "inject.py")
    return faulty


def run_faults(args, program, plan, command, table, faults, selected, out):
    folder = out / "faults"
    folder.mkdir(exist_ok=True)

    def one(index):
        start = time.time()
        try:
            result = simulate(command, table, folder / f"{index}.log", args.timeout, f"fault {index}", stop=True,
                              fault=index)
        except ApplyError as error:
            result = {"first": None, "error": str(error)}
        return index, result, time.time() - start

    problems = []
    header = ["fault", "instance", "pin", "value", "part", "seen", "cycle", "seconds"]
    with open(out / "injection.tsv", "w") as stream, ThreadPoolExecutor(min(args.threads, MAX_JOBS)) as pool:
        stream.write("\t".join(header) + "\n")
        for index, result, seconds in pool.map(one, selected):
            fault = faults[index]
            first = result["first"]
            where = result.get("error") or (describe(program, plan, *first) if first else "not seen")
            print(f"fault {index} {fault['instance']} {fault['pin']} stuck-at-{fault['value']} "
                  f"({fault['class']}, {fault['part']}): {where}, {seconds:.1f} s", flush=True)
            row = [index, fault["instance"], fault["pin"], fault["value"], fault["part"],
                   "yes" if first else "no", first[0] if first else "-", f"{seconds:.1f}"]
            stream.write("\t".join(str(field) for field in row) + "\n")
            stream.flush()
            if "error" in result:
                problems.append(f"fault {index} did not run: {result['error']}")
            elif not first:
                problems.append(f"fault {index} ({fault['class']}) not seen")
    return problems


# MAIN
def main():
    parser = argparse.ArgumentParser(description="apply the scan test program to a gate netlist through its pads")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--first", type=int, help="first pattern of the window (default: the first in the file)")
    parser.add_argument("--count", type=int, help="patterns in the window (default: all from --first)")
    parser.add_argument("--faults", type=Path, help="fault list to inject from")
    parser.add_argument("--fault-index", nargs="+", metavar="K", help="faults to inject, as K or K-L")
    parser.add_argument("--fault-sample", type=int, metavar="N",
                        help="inject N faults spread over those detected in chain, capture or reset")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs, and parallel fault runs up to 4")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each compile or simulation")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    total = time.time()
    try:
        for tool in ["iverilog", "vvp"] if args.simulator == "icarus" else ["verilator", "make"]:
            if not shutil.which(tool):
                raise ApplyError(f"{tool} is not installed")
        if not args.netlist.exists():
            raise ApplyError(f"missing netlist {args.netlist}")

        start = time.time()
        program = read_patterns(args.patterns)
        print(f"pattern file: {len(program['patterns'])} patterns, {len(program['calls'])} calls, "
              f"{len(program['chains'])} chains of up to {program['depth']} cycles")
        step("read patterns", start)

        start = time.time()
        first = args.first if args.first is not None else program["patterns"][0]["number"]
        plan = build_table(program, first, args.count)
        table = args.out / "table.txt"
        write_table(plan["table"], table)
        window = plan["window"]
        print(f"window: patterns {window[0]['number']} to {window[-1]['number']}, {plan['cycles']} cycles")
        step("cycle table", start)

        start = time.time()
        top, ports = read_ports(args.netlist)
        write_instance(program, top, ports, args.out / "dut.svh")
        models = model_files(args.netlist, args.out)
        netlist = args.netlist
        faults = selected = None
        if args.faults:
            faults = read_fault_list(args.faults)
            selected = select_faults(faults, args.fault_index, args.fault_sample)
            netlist = inject_faults(args, selected, args.out)
            print(f"faults: {len(selected)} injected from {len(faults)}")
        elif args.fault_index or args.fault_sample:
            raise ApplyError("--fault-index and --fault-sample need --faults")
        step("netlist and models", start)

        start = time.time()
        sizes = (len(program["inputs"]), len(program["outputs"]))
        command = compile_bench(args.simulator, netlist, models, sizes, args.out, args.threads, args.timeout)
        step(f"{args.simulator} compile", start)

        start = time.time()
        result = simulate(command, table, args.out / f"{args.simulator}.log", args.timeout, args.simulator)
        step(f"{args.simulator} run", start)
        failures = report(program, plan, result)

        if faults and not failures:
            start = time.time()
            problems = run_faults(args, program, plan, command, table, faults, selected, args.out)
            print(f"faults seen: {len(selected) - len(problems)} of {len(selected)}")
            step("fault runs", start)
            failures += problems
    except ApplyError as error:
        print(f"apply FAIL: {error}")
        sys.exit(1)
    step("total", total)
    if failures:
        for failure in failures:
            print(f"apply FAIL: {failure}")
        sys.exit(1)
    print("apply PASS")


if __name__ == "__main__":
    main()
