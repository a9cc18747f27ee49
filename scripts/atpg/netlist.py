import os
import re
from pathlib import Path

CORNER_LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = "sg13g2_io_typ_1p2V_3p3V_25C.lib"


class NetlistError(Exception):
    pass


def kit_file(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise NetlistError("PDK_ROOT is not set")
    path = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise NetlistError(f"missing kit file {path}")
    return path


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/'
                   r'|(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;]*?)\s*;'
                   r'|[A-Za-z_]\w*\s*\([^)]*\)\s*;', re.S)


def read_liberty(path):
    cells = {}
    stack = []
    for match in TOKEN.finditer(Path(path).read_text()):
        if match.group("group"):
            group = {"kind": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
            if group["kind"] == "cell" and len(stack) == 2:
                cells[group["args"]] = group
        elif match.group("close"):
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("name") and stack:
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip('"').strip()
    return cells


class Cell:
    """A library cell reduced to what the test model needs."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.clock_gate = None
        self.clock_pins = set()
        self.unsupported = None
        for child in group["children"]:
            if child["kind"] in ("pin", "bus"):
                direction = child["attributes"].get("direction")
                if direction == "input":
                    self.inputs.append(child["args"])
                elif direction == "output":
                    self.outputs.append(child["args"])
                    if "function" in child["attributes"]:
                        self.functions[child["args"]] = child["attributes"]["function"]
                elif direction == "inout":
                    self.unsupported = f"inout pin {child['args']}"
                if child["attributes"].get("clock") == "true":
                    self.clock_pins.add(child["args"])
            elif child["kind"] == "ff":
                if self.flop is not None:
                    raise NetlistError(f"cell {name}: more than one ff group")
                state, inverse = [part.strip() for part in child["args"].split(",")]
                self.flop = dict(child["attributes"], state=state, inverse=inverse)
            elif child["kind"] == "latch":
                self.unsupported = "a latch outside a clock gate"
        gate_type = group["attributes"].get("clock_gating_integrated_cell")
        if gate_type:
            if not gate_type.startswith("latch_posedge"):
                self.unsupported = f"clock gate type {gate_type}"
            pins = {child["args"]: child["attributes"] for child in group["children"] if child["kind"] == "pin"}
            self.clock_gate = {
                "clock": [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"],
                "enable": [pin for pin, attributes in pins.items()
                           if attributes.get("clock_gate_enable_pin") == "true"
                           or attributes.get("clock_gate_test_pin") == "true"],
                "output": [pin for pin, attributes in pins.items() if attributes.get("clock_gate_out_pin") == "true"]}
            if any(len(pins) != 1 for key, pins in self.clock_gate.items() if key != "enable"):
                raise NetlistError(f"cell {name}: clock gate pins not found")


def read_cells():
    cells = {}
    libraries = [kit_file("sg13g2_stdcell", "lib", CORNER_LIBERTY), kit_file("sg13g2_io", "lib", IO_LIBERTY)]
    for path in libraries:
        groups = read_liberty(path)
        if len(groups) < 10:
            raise NetlistError(f"{path}: read only {len(groups)} cells")
        for name, group in groups.items():
            cells[name] = Cell(name, group)
    return cells


# BOOLEAN EXPRESSIONS
# Liberty functions: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|[01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise NetlistError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "("
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise NetlistError(f"trailing tokens in {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def tree_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] == "not":
        tree_pins(tree[1], found)
    elif tree[0] != "const":
        for term in tree[1]:
            tree_pins(term, found)
    return found


# VERILOG NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def read_netlist(path, top=None):
    """Ports, instances and assigns of one flat module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = list(re.finditer(r"\bmodule\s+(\S+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S))
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        module = modules[-1]
    else:
        found = [match for match in modules if match.group(1) == top]
        if not found:
            raise NetlistError(f"{path}: no module {top}")
        module = found[0]
    body = module.group(3)
    ports = {}
    instances = []
    assigns = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            if keyword == "inout":
                raise NetlistError(f"{path}: inout port in {statement!r}")
            match = re.fullmatch(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: unparsed port declaration {statement!r}")
            for name in match.group(4).split(","):
                name = unescape(name)
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
        elif keyword in ("wire", "supply0", "supply1", "reg", "tri"):
            continue
        elif keyword == "assign":
            match = re.fullmatch(rf"assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|1'b[01])", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: unparsed assign {statement!r}")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: unparsed statement {statement[:120]!r}")
            connections = read_connections(match.group(3), match.group(2), path)
            instances.append((match.group(1), unescape(match.group(2)), connections))
    return {"name": module.group(1), "ports": ports, "instances": instances, "assigns": assigns}


def net_name(text):
    text = text.strip()
    if text in ("1'b0", "1'b1"):
        return text
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
    if not match:
        raise NetlistError(f"unparsed net {text!r}")
    return unescape(match.group(1)) + (match.group(2) or "")


CONNECTION = re.compile(rf"\s*\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{IDENTIFIER}|1'b[01])?\s*\)\s*(,|$)", re.S)


def read_connections(text, instance, path):
    """Pin to net, with a bus connection {msb, ..., lsb} split into PIN[i]."""
    connections = {}
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONNECTION.match(text, position)
        if not match:
            raise NetlistError(f"{path}: unparsed connections of {instance} at {text[position:position + 60]!r}")
        pin, net = match.group(1), match.group(2)
        if net and net.startswith("{"):
            members = [member for member in net[1:-1].split(",")]
            for index, member in enumerate(members):
                if member.strip():
                    connections[f"{pin}[{len(members) - 1 - index}]"] = net_name(member)
        elif net:
            connections[pin] = net_name(net)
        position = match.end()
    return connections
