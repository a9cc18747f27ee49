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

REMOVED = ("unused", "tied", "blocked", "redundant")
CLASSES = ("detected",) + REMOVED + ("untestable", "aborted")
COLUMNS = ("fault", "instance", "pin", "value", "class", "part", "representative")
KNOWN = "known-detectable"
TEST_MODE = "test_mode"
MAX_JOBS = 4

# Bond pads come from LEF alone and only touch the pad net.
PHYSICAL = ("bondpad_70x70",)


class MiterError(Exception):
    pass


def fail(message):
    print(f"miter FAIL: {message}")
    sys.exit(1)


def kit_path(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise MiterError("PDK_ROOT is not set")
    path = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise MiterError(f"missing kit file {path}")
    return path


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/'
                           r'|(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
                           r'|(?P<close>\})'
                           r'|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(?:;|(?=\n))'
                           r'|[A-Za-z_]\w*\s*\([^)]*\)\s*;', re.S)


def read_liberty(path):
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(path.read_text()):
        if match.group("group"):
            arguments = [part.strip().strip('"').strip() for part in match.group("args").split(",")]
            group = {"kind": match.group("group"), "args": arguments, "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
            if group["kind"] == "cell" and len(stack) == 2:
                cells[arguments[0]] = group
        elif match.group("close"):
            if not stack:
                raise MiterError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("name") and stack:
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip('"').strip()
    if stack:
        raise MiterError(f"{path}: unbalanced braces")
    return cells


def verilog_expression(text):
    """Liberty Boolean function as a Verilog expression and the names it reads."""
    if not re.fullmatch(r"[\w\s!*+^()]*", text) or re.search(r"\w\s+[\w!(]", text):
        raise MiterError(f"unsupported Liberty function {text!r}")
    # Reject ^ beside * or +, because Liberty binds ^ tighter than AND and Verilog does not.
    if "^" in text and re.search(r"[*+]", text):
        raise MiterError(f"Liberty function {text!r} mixes ^ with * or +")
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    return re.sub(r"\b([01])\b", r"1'b\1", text).replace("!", "~").replace("*", "&").replace("+", "|"), names


class CellType:
    """Pin directions and, for logic, the Verilog model with every stored state cut to an input."""

    def __init__(self, name, group, macro=False):
        self.name = name
        self.macro = macro
        self.directions = {}
        for child in group["children"]:
            if child["kind"] in ("pin", "bus") and child["attributes"].get("direction") in ("input", "output"):
                self.directions[child["args"][0]] = child["attributes"]["direction"]
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.group = group
        self.states = []
        self.model = None

    def build_model(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        lines = []

        # state cut points
        derived = {}
        for child in self.group["children"]:
            if child["kind"] in ("ff", "latch"):
                state, inverse = child["args"][:2]
                self.states.append(state)
                derived[inverse] = f"~{state}"
            elif child["kind"] == "statetable":
                self.states += child["args"][1].split()
        for child in self.group["children"]:
            if child["kind"] == "pin" and child["attributes"].get("three_state"):
                raise MiterError(f"{self.name}: three-state pin {child['args'][0]} has no model")

        # output functions
        read = set()
        for child in self.group["children"]:
            pin = child["args"][0]
            if child["kind"] != "pin" or pin not in self.outputs:
                continue
            function = child["attributes"].get("function", child["attributes"].get("state_function"))
            if function is None:
                raise MiterError(f"{self.name}: output {pin} has no function")
            text, names = verilog_expression(function)
            unknown = names - set(inputs) - set(self.states) - set(derived)
            if unknown:
                raise MiterError(f"{self.name}: output {pin} reads {', '.join(sorted(unknown))}")
            read |= names
            lines.append(f"  assign {pin} = {text};")

        ports = self.outputs + inputs + self.states
        header = [f"module {self.name} ({', '.join(ports)});"]
        header += [f"  output {pin};" for pin in self.outputs]
        header += [f"  input {pin};" for pin in inputs + self.states]
        header += [f"  wire {name} = {text};" for name, text in derived.items()]
        self.model = "\n".join(header + lines + ["endmodule"]) + "\n"
        self.function_inputs = read & set(inputs)


def read_library(macro_names):
    library = {}
    for parts in (("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                  ("sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")):
        cells = read_liberty(kit_path(*parts))
        if len(cells) < 10:
            raise MiterError(f"read only {len(cells)} cells from {parts[-1]}")
        library.update({name: CellType(name, group) for name, group in cells.items()})
    for name in sorted(macro_names):
        cells = read_liberty(kit_path("sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib"))
        if name not in cells:
            raise MiterError(f"the SRAM Liberty does not describe {name}")
        library[name] = CellType(name, cells[name], macro=True)
    return library


# NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/"
                           r"|(?P<escaped>\\\S+)"
                           r"|(?P<constant>\d+'[bB][01xXzZ_]+)"
                           r"|(?P<number>\d+)"
                           r"|(?P<word>[A-Za-z_][\w$]*)"
                           r"|(?P<symbol>[()\[\]{}.,;:=#])"
                           r"|(?P<other>.)", re.S)


class Netlist:
    def __init__(self, path):
        if not path.exists():
            raise MiterError(f"missing netlist {path}")
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self._tokens = self._tokenize(path.read_text())
        self._position = 0
        self._parse()
        del self._tokens
        self._connect()

    # TOKENS
    def _tokenize(self, text):
        tokens = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise MiterError(f"{self.path}:{line}: cannot parse {match.group()!r}")
            if kind:
                value = match.group()
                if kind == "escaped":
                    value = value[1:]
                tokens.append((kind, value, line))
            line += match.group().count("\n")
        return tokens

    def _next(self, expected=None):
        if self._position >= len(self._tokens):
            raise MiterError(f"{self.path}: unexpected end of file")
        kind, value, line = self._tokens[self._position]
        self._position += 1
        if expected is not None and value != expected:
            raise MiterError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        return kind, value, line

    def _peek(self):
        return self._tokens[self._position][1] if self._position < len(self._tokens) else None

    def _name(self):
        kind, value, line = self._next()
        if kind not in ("word", "escaped"):
            raise MiterError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def _range(self):
        self._next("[")
        msb = int(self._next()[1])
        self._next(":")
        lsb = int(self._next()[1])
        self._next("]")
        return msb, lsb

    def _expression(self):
        """A connection as (kind, value, select) items, most significant first."""
        if self._peek() == "{":
            self._next()
            items = self._expression()
            while self._peek() == ",":
                self._next()
                items += self._expression()
            self._next("}")
            return items
        kind, value, line = self._next()
        if kind == "constant":
            width, digits = value.split("'")
            bits = digits[1:].replace("_", "").lower()
            if set(bits) - {"0", "1"}:
                raise MiterError(f"{self.path}:{line}: constant {value} is not 0 or 1")
            bits = bits.rjust(int(width), "0")[-int(width):]
            return [("constant", int(bit), None) for bit in bits]
        if kind not in ("word", "escaped"):
            raise MiterError(f"{self.path}:{line}: unexpected {value!r} in a connection")
        if self._peek() == "[":
            self._next()
            msb = int(self._next()[1])
            lsb = msb
            if self._peek() == ":":
                self._next()
                lsb = int(self._next()[1])
            self._next("]")
            return [("net", value, index) for index in self._span(msb, lsb)]
        return [("net", value, None)]

    @staticmethod
    def _span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    # STATEMENTS
    def _parse(self):
        self.module = None
        self.assigns = []
        raw = []
        while self._position < len(self._tokens):
            word = self._next()[1]
            if word != "module":
                raise MiterError(f"{self.path}: expected a module, found {word!r}")
            if self.module is not None:
                raise MiterError(f"{self.path}: holds more than one module, expected a flat netlist")
            self.module = self._name()
            if self._peek() == "(":
                self._next()
                while self._peek() != ")":
                    self._name()
                    if self._peek() == ",":
                        self._next()
                self._next(")")
            self._next(";")

            while True:
                kind, word, line = self._next()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    span = self._range() if self._peek() == "[" else None
                    while True:
                        name = self._name()
                        if span:
                            self.widths[name] = span
                        if word in ("input", "output", "inout"):
                            self.ports[name] = word
                        if self._next()[1] == ";":
                            break
                elif word == "assign":
                    target = self._expression()
                    self._next("=")
                    source = self._expression()
                    self._next(";")
                    self.assigns.append((target, source, line))
                elif kind in ("word", "escaped"):
                    if self._peek() == "#":
                        raise MiterError(f"{self.path}:{line}: parameters on instance of {word} are not supported")
                    instance = self._name()
                    self._next("(")
                    pins = {}
                    while self._peek() != ")":
                        if self._peek() != ".":
                            raise MiterError(f"{self.path}:{line}: {instance} connects by position")
                        self._next(".")
                        pin = self._name()
                        self._next("(")
                        pins[pin] = self._expression() if self._peek() != ")" else []
                        self._next(")")
                        if self._peek() == ",":
                            self._next()
                    self._next(")")
                    self._next(";")
                    if instance in self.instances:
                        raise MiterError(f"{self.path}:{line}: instance {instance} appears twice")
                    raw.append((instance, word, pins))
                else:
                    raise MiterError(f"{self.path}:{line}: unexpected {word!r}")
        if self.module is None:
            raise MiterError(f"{self.path}: holds no module")
        self._raw = raw

    def bits(self, items):
        result = []
        for kind, value, select in items:
            if kind == "constant":
                result.append(value)
            elif select is not None:
                result.append(f"{value}[{select}]")
            elif value in self.widths:
                result += [f"{value}[{index}]" for index in self._span(*self.widths[value])]
            else:
                result.append(value)
        return result

    def port_bits(self, direction):
        return {net for name, kind in self.ports.items() if kind == direction
                for net in self.bits([("net", name, None)])}

    # CONNECTIVITY
    def _connect(self):
        scalars = {name for _, _, pins in self._raw for items in pins.values()
                   for kind, name, select in items if kind == "net" and select is None and "[" in name}
        for name, (msb, lsb) in self.widths.items():
            clash = scalars & {f"{name}[{index}]" for index in self._span(msb, lsb)}
            if clash:
                raise MiterError(f"{self.path}: wire {sorted(clash)[0]} clashes with a bit of bus {name}")
        for instance, cell, pins in self._raw:
            self.instances[instance] = (cell, {pin: self.bits(items) for pin, items in pins.items()})
        for number, (target, source, line) in enumerate(self.assigns):
            target, source = self.bits(target), self.bits(source)
            if len(target) != len(source):
                raise MiterError(f"{self.path}:{line}: assignment of {len(source)} bits to {len(target)}")
            for bit, (left, right) in enumerate(zip(target, source)):
                self.instances[f"assign {number}.{bit}"] = ("$buffer", {"A": [right], "Y": [left]})
        del self._raw
        self.inputs = self.port_bits("input")
        self.outputs = self.port_bits("output")

    def attach(self, library):
        """Record the driver and loads of every net once pin directions are known."""
        for instance, (cell, pins) in self.instances.items():
            if cell == "$buffer":
                directions = {"A": "input", "Y": "output"}
            elif cell in library:
                directions = library[cell].directions
                if library[cell].model is None and not library[cell].macro:
                    library[cell].build_model()
            elif cell in PHYSICAL or not pins:
                continue
            else:
                raise MiterError(f"no Liberty describes cell {cell} of instance {instance}")
            for pin, nets in pins.items():
                if pin not in directions:
                    raise MiterError(f"instance {instance} connects pin {pin}, which {cell} does not have")
                for bit, net in enumerate(nets):
                    if isinstance(net, int):
                        continue
                    if directions[pin] == "output":
                        if net in self.driver:
                            raise MiterError(f"net {net} has two drivers: {self.driver[net][0]} and {instance}")
                        self.driver[net] = (instance, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))
        for net in self.inputs:
            if net in self.driver:
                raise MiterError(f"input port {net} is also driven by {self.driver[net][0]}")


# CONE
class Cone:
    """Compared pins that the fault reaches and the logic in their fan-in, cut at flops, latches and SRAMs."""

    def __init__(self, netlist, library, instance, pin, value):
        if instance not in netlist.instances:
            raise MiterError(f"instance {instance} is not in the netlist")
        cell, pins = netlist.instances[instance]
        if cell not in library or pin not in library[cell].directions:
            raise MiterError(f"{cell} {instance} has no pin {pin}")
        cell_type = library[cell]
        if cell_type.macro:
            raise MiterError(f"{instance}/{pin} is an SRAM pin, out of scope")
        nets = pins.get(pin, [])
        if cell_type.directions[pin] == "input" and len(nets) != 1:
            raise MiterError(f"input {instance}/{pin} is not connected")
        self.netlist = netlist
        self.library = library
        self.site = (instance, pin, value)
        self.output_fault = cell_type.directions[pin] == "output"
        self.compared = {}
        self.free = []
        self.constants = {}
        self.cells = []
        self.nets = set()
        self._forward(instance, pin, cell_type, nets)
        self._backward()

    def _kind(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell == "$buffer":
            return "logic"
        cell_type = self.library[cell]
        if cell_type.macro:
            return "macro"
        return "state" if cell_type.states else "logic"

    def _forward(self, instance, pin, cell_type, nets):
        start = []
        if self.output_fault:
            start = [net for net in nets if not isinstance(net, int)]
        elif self._kind(instance) == "logic":
            start = [net for out in cell_type.outputs for net in self.netlist.instances[instance][1].get(out, [])]
        else:
            self.compared[(instance, pin, 0)] = nets[0]
        seen = set()
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in seen or isinstance(net, int):
                continue
            seen.add(net)
            if net in self.netlist.outputs:
                self.compared[("port", net, 0)] = net
            for load, load_pin, bit in self.netlist.loads.get(net, []):
                if self._kind(load) == "logic":
                    cell, pins = self.netlist.instances[load]
                    stack += [out for name in self._outputs(cell) for out in pins.get(name, [])]
                else:
                    self.compared[(load, load_pin, bit)] = net

    def _outputs(self, cell):
        return ["Y"] if cell == "$buffer" else self.library[cell].outputs

    def _backward(self):
        cells = set()
        seen = set()
        stack = list(self.compared.values())
        while stack:
            net = stack.pop()
            if isinstance(net, int) or net in seen:
                continue
            seen.add(net)
            if net not in self.netlist.driver:
                if net == TEST_MODE:
                    self.constants[net] = 1
                    continue
                self.free.append((net, f"port {net}" if net in self.netlist.inputs else f"undriven {net}"))
                continue
            instance, pin, bit = self.netlist.driver[net]
            kind = self._kind(instance)
            if kind == "macro":
                self.free.append((net, f"{instance}/{pin}[{bit}] {net}"))
                continue
            if instance in cells:
                continue
            cells.add(instance)
            cell, pins = self.netlist.instances[instance]
            seen.update(net for name in self._outputs(cell) for net in pins.get(name, []) if not isinstance(net, int))
            if kind == "state":
                cell_type = self.library[cell]
                self.free += [((instance, state), f"{instance}/{state} {net}") for state in cell_type.states]
                stack += [net for name in cell_type.function_inputs for net in pins.get(name, [])]
            else:
                stack += [net for name, nets in pins.items() if name not in self._outputs(cell) for net in nets]
        self.nets = seen
        self.cells = sorted(cells)

    # VERILOG
    def label(self, key):
        instance, pin, bit = key
        if instance == "port":
            return f"port {pin}"
        if self.library[self.netlist.instances[instance][0]].macro:
            return f"{instance}/{pin}[{bit}]"
        return f"{instance}/{pin}"

    def write(self, directory):
        listing = [f"fault\t{self.site[0]}/{self.site[1]}/{self.site[2]}", f"cells\t{len(self.cells)}",
                   f"free\t{len(self.free)}", f"compared\t{len(self.compared)}"]
        listing += [f"free[{index}]\t{label}" for index, (_, label) in enumerate(self.free)]
        listing += [f"compare[{index}]\t{self.label(key)} {net}"
                    for index, (key, net) in enumerate(self.compared.items())]
        (directory / "cone.txt").write_text("\n".join(listing) + "\n")
        if not self.compared:
            return

        fault_instance, fault_pin, value = self.site
        fault_wire = "miter.fault_free"
        if fault_wire in self.netlist.driver or fault_wire in self.netlist.loads:
            raise MiterError(f"the netlist already holds a net named {fault_wire}")
        faulted = f"(fault ? 1'b{value} : {{}})"
        free_index = {key: index for index, (key, _) in enumerate(self.free)}
        free_width = max(len(self.free), 1)
        compared = list(self.compared.items())

        def name(net):
            return f"1'b{net}" if isinstance(net, int) else f"\\{net} "

        lines = ["module cone (fault, free, compare);",
                 "  input fault;",
                 f"  input [{free_width - 1}:0] free;",
                 f"  output [{len(compared) - 1}:0] compare;",
                 ""]
        lines += [f"  wire {name(net)};" for net in sorted(self.nets)]
        if self.output_fault:
            lines.append(f"  wire {name(fault_wire)};")

        lines += ["", "  // FREE INPUTS"]
        for index, (key, _) in enumerate(self.free):
            if not isinstance(key, tuple):
                lines.append(f"  assign {name(key)} = free[{index}];")
        lines += [f"  assign {name(net)} = 1'b{constant};" for net, constant in self.constants.items()]

        lines += ["", "  // CELLS"]
        for instance in self.cells:
            cell, pins = self.netlist.instances[instance]
            if cell == "$buffer":
                lines.append(f"  assign {name(pins['Y'][0])} = {name(pins['A'][0])};")
                continue
            cell_type = self.library[cell]
            connections = []
            for pin, nets in pins.items():
                if not nets:
                    continue
                if cell_type.states and cell_type.directions[pin] == "input" and pin not in cell_type.function_inputs:
                    continue
                text = name(nets[0])
                if (instance, pin) == (fault_instance, fault_pin):
                    text = name(fault_wire) if self.output_fault else faulted.format(text)
                connections.append(f".{pin}({text})")
            connections += [f".{state}(free[{free_index[(instance, state)]}])" for state in cell_type.states]
            lines.append(f"  {cell} {name(instance)}({', '.join(connections)});")
        if self.output_fault:
            lines.append(f"  assign {name(self.netlist.instances[fault_instance][1][fault_pin][0])} = "
                         f"{faulted.format(name(fault_wire))};")

        lines += ["", "  // COMPARED PINS"]
        for index, ((instance, pin, _), net) in enumerate(compared):
            text = name(net)
            if (instance, pin) == (fault_instance, fault_pin) and not self.output_fault:
                text = faulted.format(text)
            lines.append(f"  assign compare[{index}] = {text};")
        lines.append("endmodule")
        (directory / "cone.v").write_text("\n".join(lines) + "\n")

        types = sorted({self.netlist.instances[instance][0] for instance in self.cells} - {"$buffer"})
        (directory / "cells.v").write_text("\n".join(self.library[cell].model for cell in types))

        (directory / "miter.sv").write_text(
            "module miter (free);\n"
            f"  input [{free_width - 1}:0] free;\n"
            f"  wire [{len(compared) - 1}:0] good;\n"
            f"  wire [{len(compared) - 1}:0] faulty;\n\n"
            "  cone good_copy (.fault(1'b0), .free(free), .compare(good));\n"
            "  cone faulty_copy (.fault(1'b1), .free(free), .compare(faulty));\n\n"
            "  always @* assert (good == faulty);\n"
            "endmodule\n")


# PROOF
def read_trace(path):
    """Values at the first step of a VCD trace, by hierarchical name."""
    names = {}
    scope = []
    values = {}
    started = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0].startswith("#"):
            if started:
                break
            started = True
        elif started and words[0][0] in "b01xz":
            value, code = (words[0][1:], words[1]) if words[0][0] == "b" else (words[0][0], words[0][1:])
            for name in names.get(code, []):
                values[name] = value
    return values


def write_difference(directory, cone):
    """Free inputs of the counterexample and the compared pins that differ."""
    trace = directory / "proof" / "engine_0" / "trace.vcd"
    if not trace.exists():
        return "no trace"
    values = read_trace(trace)
    width = len(cone.compared)

    def bits(name, size):
        text = values.get(f"miter.{name}")
        if text is None:
            return None
        return text.rjust(size, "x" if text[0] in "xz" else "0")[::-1]

    good, faulty = bits("good_copy.compare", width), bits("faulty_copy.compare", width)
    free = bits("good_copy.free", max(len(cone.free), 1))
    if good is None or faulty is None:
        return "trace lacks the compared pins"
    labels = [cone.label(key) for key in cone.compared]
    differing = [f"{labels[index]} good {good[index]} faulty {faulty[index]}"
                 for index in range(width) if good[index] != faulty[index]]
    lines = [f"differs\t{text}" for text in differing]
    if free is not None:
        lines += [f"free\t{label}\t{free[index]}" for index, (_, label) in enumerate(cone.free)]
    (directory / "difference.txt").write_text("\n".join(lines) + "\n")
    if not differing:
        return "trace shows no differing pin"
    more = f" and {len(differing) - 1} more" if len(differing) > 1 else ""
    return f"differs at {differing[0]}{more}"


SBY = """[options]
mode prove
timeout {timeout}

[engines]
{engine}

[script]
read_verilog cells.v
read_verilog cone.v
read_verilog -formal miter.sv
prep -top miter
check -assert

[files]
cells.v
cone.v
miter.sv
"""


def run_sby(directory, cone, timeout, engine):
    (directory / "miter.sby").write_text(SBY.format(timeout=timeout, engine=engine))
    log = open(directory / "sby.log", "w")
    process = subprocess.Popen(["sby", "-f", "-d", "proof", "miter.sby"], cwd=directory,
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "error", f"sby ran past {timeout + 60} s and was stopped"
    finally:
        log.close()
    status_file = directory / "proof" / "status"
    status = (status_file.read_text().split() or [""])[0] if status_file.exists() else ""
    if status == "PASS" and process.returncode == 0:
        return "proved", ""
    if status == "FAIL":
        return "detectable", write_difference(directory, cone)
    if status == "TIMEOUT":
        return "error", f"sby ran past the time-out of {timeout} s"
    return "error", f"sby status {status or 'missing'}, exit code {process.returncode}, see {directory / 'sby.log'}"


def prove(netlist, library, entry, directory, timeout, engine):
    start = time.time()
    directory.mkdir(parents=True, exist_ok=True)
    cells = 0
    try:
        cone = Cone(netlist, library, entry["instance"], entry["pin"], entry["value"])
        cells = len(cone.cells)
        cone.write(directory)
        if cone.compared:
            result, note = run_sby(directory, cone, timeout, engine)
        else:
            result, note = "proved", "reaches no compared pin"
    except MiterError as error:
        result, note = "error", str(error)
    return result, note, time.time() - start, cells


# FAULT LIST
def read_faults(path):
    if not path.exists():
        raise MiterError(f"missing fault list {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise MiterError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise MiterError(f"{path}: header lacks {', '.join(missing)}")
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise MiterError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
        row = dict(zip(header, fields))
        if row["value"] not in ("0", "1"):
            raise MiterError(f"{path}:{number}: value {row['value']!r} is not 0 or 1")
        if row["class"] not in CLASSES:
            raise MiterError(f"{path}:{number}: unknown class {row['class']!r}")
        row["value"] = int(row["value"])
        faults.append(row)
    return faults


def known_fault(text):
    parts = text.rsplit("/", 2)
    if len(parts) != 3 or parts[2] not in ("0", "1") or not parts[0] or not parts[1]:
        raise argparse.ArgumentTypeError(f"{text!r} is not INSTANCE/PIN/VALUE")
    return {"fault": "-", "instance": parts[0], "pin": parts[1], "value": int(parts[2]), "class": KNOWN}


def sample_size(text):
    size = int(text)
    if size < 0:
        raise argparse.ArgumentTypeError("sample size must not be negative")
    return size


def job_count(text):
    jobs = int(text)
    if not 1 <= jobs <= MAX_JOBS:
        raise argparse.ArgumentTypeError(f"jobs must be 1 to {MAX_JOBS}")
    return jobs


# MAIN
def main():
    parser = argparse.ArgumentParser(description="miter proofs of faults removed as undetectable")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--sample", type=sample_size, required=True, help="faults drawn from each removed class")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=job_count, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one proof")
    parser.add_argument("--engine", default="abc pdr", help="sby engine line")
    parser.add_argument("--known-detectable", type=known_fault, action="append", default=[],
                        metavar="INSTANCE/PIN/VALUE")
    args = parser.parse_args()
    start = time.time()

    try:
        for tool in ("sby", "yosys", "yosys-abc"):
            if shutil.which(tool) is None:
                raise MiterError(f"{tool} is not on the PATH")
        faults = read_faults(args.faults)
        netlist = Netlist(args.netlist)
        macros = {cell for cell, _ in netlist.instances.values() if cell.startswith("RM_IHPSG13_")}
        library = read_library(macros)
        netlist.attach(library)
        if TEST_MODE not in netlist.ports or netlist.ports[TEST_MODE] != "input":
            raise MiterError(f"the netlist has no input port {TEST_MODE}")
    except MiterError as error:
        fail(str(error))
    print(f"netlist: {len(netlist.instances)} instances, {len(faults)} faults listed, "
          f"read in {time.time() - start:.1f} s")

    # SAMPLE
    random_source = random.Random(args.seed)
    listed = {name: [row for row in faults if row["class"] == name] for name in REMOVED}
    entries = []
    for name in REMOVED:
        rows = listed[name]
        picked = sorted(random_source.sample(range(len(rows)), min(args.sample, len(rows))))
        entries += [rows[index] for index in picked]
    entries += args.known_detectable
    args.out.mkdir(parents=True, exist_ok=True)

    # PROOFS
    def task(number):
        return prove(netlist, library, entries[number], args.out / str(number), args.timeout, args.engine)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(task, range(len(entries))))

    # REPORT
    with open(args.out / "miter.tsv", "w") as table:
        table.write("fault\tinstance\tpin\tvalue\tclass\tresult\tseconds\n")
        for entry, (result, _, seconds, _) in zip(entries, results):
            table.write(f"{entry['fault']}\t{entry['instance']}\t{entry['pin']}\t{entry['value']}\t"
                        f"{entry['class']}\t{result}\t{seconds:.1f}\n")
    print(f"{'class':<17} {'listed':>7} {'sampled':>7} {'proved':>6} {'detectable':>10} {'error':>5} "
          f"{'largest cone':>12} {'seconds':>8}")
    for name in REMOVED + ((KNOWN,) if args.known_detectable else ()):
        rows = [(entry, result) for entry, result in zip(entries, results) if entry["class"] == name]
        counts = {kind: sum(1 for _, result in rows if result[0] == kind) for kind in ("proved", "detectable", "error")}
        largest = max((result[3] for _, result in rows), default=0)
        seconds = sum(result[2] for _, result in rows)
        total = len(listed[name]) if name in listed else "-"
        print(f"{name:<17} {total:>7} {len(rows):>7} {counts['proved']:>6} {counts['detectable']:>10} "
              f"{counts['error']:>5} {largest:>12} {seconds:>8.1f}")
    machine = sum(result[2] for result in results)
    print(f"{len(entries)} proofs, {machine:.0f} s machine time, "
          f"{time.time() - start:.0f} s wall with {args.jobs} jobs")

    # VERDICT
    problems = []
    for number, (entry, (result, note, _, _)) in enumerate(zip(entries, results)):
        fault = f"{entry['instance']}/{entry['pin']}/{entry['value']} ({entry['class']}, {args.out / str(number)})"
        if entry["class"] == KNOWN and result != "detectable":
            problems.append(f"known detectable fault {fault} gave {result}: {note or 'no difference found'}")
        elif entry["class"] != KNOWN and result != "proved":
            problems.append(f"{fault} is {result}: {note}")
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} of {len(entries)} proofs did not give the expected answer")
    print("miter PASS")


if __name__ == "__main__":
    main()
