import fnmatch
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
ODB = Path(os.environ.get("ODB", "build/fowey/final.odb"))
CHAINS = Path(os.environ.get("CHAINS", ODB.parent / "scan_chains.txt"))
OUT = Path(os.environ.get("OUT", ROOT / "doc/pins.rst"))
PAD_COUNT = 75

SIGNAL_PADS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out"}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
               "sg13g2_IOPadIOVss": "IOVSS"}

# Walk round the ring from the southwest corner, where the clock pads are.
EDGES = [("south", "west to east"), ("east", "south to north"), ("north", "east to west"),
         ("west", "north to south")]

FUNCTIONS = [
    (r"link(\d)_rx_data\[(\d)\]", "link {0} receive data bit {1}"),
    (r"link(\d)_rx_frame", "link {0} receive frame"),
    (r"link(\d)_tx_data\[(\d)\]", "link {0} transmit data bit {1}"),
    (r"link(\d)_tx_frame", "link {0} transmit frame"),
    (r"local_rx_data\[(\d)\]", "local port receive data bit {0}"),
    (r"local_rx_frame", "local port receive frame"),
    (r"local_tx_data\[(\d)\]", "local port transmit data bit {0}"),
    (r"local_tx_frame", "local port transmit frame"),
    (r"core_clk", "core clock"),
    (r"link_clk", "link and local port clock"),
    (r"spi_sclk", "SPI clock"),
    (r"spi_cs_n", "SPI select, active low"),
    (r"spi_mosi", "SPI data in"),
    (r"spi_miso", "SPI data out"),
    (r"rst_n", "chip reset, active low, asynchronous"),
    (r"test_mode", "scan test mode"),
    (r"scan_en", "scan shift enable"),
    (r"VDD", "core supply"),
    (r"VSS", "core ground"),
    (r"IOVDD", "pad ring supply"),
    (r"IOVSS", "pad ring ground"),
]

# Pins that the MBIST procedure uses, besides the clocks and held pins.
MBIST_USE = [
    (r"spi_.*", "MBIST start and STATUS polling"),
    (r"rst_n", "high"),
    (r"(link\d|local)_.*", "idle beats, router disabled"),
]

failures = []


def fail(text):
    print(f"pins FAIL: {text}")
    sys.exit(1)


def microns(value):
    return value / dbu


# DATABASE
if not ODB.is_file():
    fail(f"no database {ODB}")
db = odb.dbDatabase.create()
odb.read_db(db, str(ODB))
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{ODB} holds no design")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}

pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
bonds = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
if len(pads) != PAD_COUNT:
    fail(f"{ODB} holds {len(pads)} pads, expected {PAD_COUNT}")


# BOND PADS
# A bond pad abuts the outer side of its pad.
def touches(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def bond_of(pad):
    found = [bond for bond in bonds if touches(pad.getBBox(), bond.getBBox())]
    if len(found) != 1:
        failures.append(f"pad {pad.getName()} abuts {len(found)} bond pads, expected 1")
        return None
    return found[0]


def edge_of(rect):
    distances = {"west": rect.xMin() - die.xMin(), "east": die.xMax() - rect.xMax(),
                 "south": rect.yMin() - die.yMin(), "north": die.yMax() - rect.yMax()}
    ordered = sorted(distances, key=distances.get)
    if distances[ordered[0]] == distances[ordered[1]]:
        return None
    return ordered[0]


# PADS
rows = []
for pad in pads:
    master = pad.getMaster().getName()
    bond = bond_of(pad)
    if bond is None:
        continue
    bond_net = bond.findITerm("pad").getNet()
    terms = [bterm.getName() for bterm in bond_net.getBTerms()] if bond_net else []
    if len(terms) != 1:
        failures.append(f"bond pad of {pad.getName()} reaches {len(terms)} pins, expected 1")
        continue
    port = terms[0]
    if master in SIGNAL_PADS:
        pad_pin = pad.findITerm("pad")
        direction = SIGNAL_PADS[master]
        if pad_pin is None or pad_pin.getNet() != bond_net:
            failures.append(f"pad {pad.getName()} is not on the net of its bond pad ({port})")
            continue
        if {"INPUT": "in", "OUTPUT": "out"}.get(ports[port].getIoType()) != direction:
            failures.append(f"pin {port} is {ports[port].getIoType()} on a {master}")
            continue
    elif master in SUPPLY_PADS:
        direction = "supply" if ports[port].getSigType() == "POWER" else "ground"
        if port != SUPPLY_PADS[master]:
            failures.append(f"{master} {pad.getName()} is bonded to {port}, expected {SUPPLY_PADS[master]}")
            continue
    else:
        failures.append(f"pad {pad.getName()} has master {master}, which is neither a signal nor a supply pad")
        continue
    function = None
    for pattern, text in FUNCTIONS:
        match = re.fullmatch(pattern, port)
        if match:
            function = text.format(*match.groups())
            break
    if function is None:
        failures.append(f"pin {port} of pad {pad.getName()} has no known function")
        continue
    edge = edge_of(pad.getBBox())
    if edge is None:
        failures.append(f"pad {pad.getName()} lies on no single edge")
        continue
    rect = bond.getBBox()
    centre = (microns((rect.xMin() + rect.xMax()) / 2 - die.xMin()),
              microns((rect.yMin() + rect.yMax()) / 2 - die.yMin()))
    rows.append({"edge": edge, "port": port, "direction": direction, "master": master, "centre": centre,
                 "function": function, "signal": master in SIGNAL_PADS})

signal_ports = {name for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND")}
unpadded = sorted(signal_ports - {row["port"] for row in rows})
if unpadded and not failures:
    failures.append(f"signal pins without a pad: {unpadded}")
if failures:
    for text in failures:
        print(f"FAIL: {text}")
    fail(f"{len(failures)} pads could not be classified")

order = {"south": lambda row: row["centre"][0], "east": lambda row: row["centre"][1],
         "north": lambda row: -row["centre"][0], "west": lambda row: -row["centre"][1]}


# CONSTRAINTS
# Each mode reads the files that the flow reads for it. A line is taken apart into words, with bracketed commands
# and braced lists kept whole.
MODES = {"func": ["board", "func", "crossings"], "shift": ["board", "shift"], "mbist": ["board", "mbist", "crossings"]}
IGNORED = {"set_clock_uncertainty", "set_timing_derate", "set_false_path"}


def words(line):
    result = []
    current = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        return None
    if current:
        result.append(current)
    return result


def match_ports(selector, where):
    selector = selector.strip("[]")
    if selector == "all_inputs":
        return [name for name in signal_ports if ports[name].getIoType() == "INPUT"]
    if selector == "all_outputs":
        return [name for name in signal_ports if ports[name].getIoType() == "OUTPUT"]
    match = re.fullmatch(r"get_ports\s+(\{[^}]*\}|\S+)", selector)
    if not match:
        fail(f"{where}: cannot read the port selection [{selector}]")
    found = []
    for pattern in match.group(1).strip("{}").split():
        names = [name for name in signal_ports
                 if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
        if not names:
            fail(f"{where}: {pattern} matches no pin")
        found += names
    return found


NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")


def options(items, where, flags=(), valued=()):
    found = {}
    rest = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in flags:
            found[item] = True
        elif item in valued:
            if index + 1 >= len(items):
                fail(f"{where}: {item} has no value")
            found[item] = items[index + 1]
            index += 1
        elif item.startswith("-") and not NUMBER.fullmatch(item):
            fail(f"{where}: option {item} is not understood")
        else:
            rest.append(item)
        index += 1
    return found, rest


def read_mode(mode):
    state = {"clocks": {}, "held": {}, "delays": {}, "bounded": {}, "load": {}, "driver": {}}
    for name in MODES[mode]:
        path = ROOT / "constraints" / f"{name}.sdc"
        if not path.is_file():
            fail(f"no constraint file {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path.relative_to(ROOT)}:{number}"
            items = words(line)
            if not items:
                fail(f"{where}: unbalanced brackets")
            command = items[0]
            if command in IGNORED:
                continue
            if command == "create_clock":
                found, rest = options(items[1:], where, valued=("-name", "-period"))
                for port in match_ports(rest[-1], where):
                    state["clocks"][port] = (found["-name"], found["-period"])
            elif command == "set_case_analysis":
                for port in match_ports(items[2], where):
                    state["held"][port] = items[1]
            elif command in ("set_input_delay", "set_output_delay"):
                found, rest = options(items[1:], where, flags=("-max", "-min"), valued=("-clock",))
                if len(rest) != 2 or "-clock" not in found:
                    fail(f"{where}: expected a clock, a delay and a port selection")
                kind = "in" if command == "set_input_delay" else "out"
                bounds = [bound for bound in ("-min", "-max") if bound in found] or ["-min", "-max"]
                for port in match_ports(rest[1], where):
                    for bound in bounds:
                        state["delays"][(port, kind, bound)] = (rest[0], found["-clock"])
            elif command == "set_max_delay":
                found, rest = options(items[1:], where, flags=("-ignore_clock_latency",), valued=("-from", "-to"))
                if "-from" in found and found["-from"].startswith("[get_ports"):
                    for port in match_ports(found["-from"], where):
                        state["bounded"][port] = rest[0]
            elif command == "set_load":
                for port in match_ports(items[2], where):
                    state["load"][port] = items[1]
            elif command == "set_driving_cell":
                found, rest = options(items[1:], where, valued=("-lib_cell", "-pin"))
                for port in match_ports(rest[0], where):
                    state["driver"][port] = found["-lib_cell"]
            else:
                fail(f"{where}: command {command} is not understood")
    return state


constraints = {mode: read_mode(mode) for mode in MODES}


def frequency(period):
    return f"{1000.0 / float(period):.0f} MHz"


def timing(state, port):
    if port in state["clocks"]:
        name, period = state["clocks"][port]
        return f"clock {name}, {period} ns"
    if port in state["bounded"]:
        return f"asynchronous, at most {state['bounded'][port]} ns on chip"
    parts = []
    for kind in ("in", "out"):
        low = state["delays"].get((port, kind, "-min"))
        high = state["delays"].get((port, kind, "-max"))
        if low and high:
            clock = low[1] if low[1] == high[1] else f"{low[1]} / {high[1]}"
            parts.append(f"{kind} {low[0]} / {high[0]} ns, {clock}")
    return "; ".join(parts)


# SCAN CHAINS
if not CHAINS.is_file():
    fail(f"no scan chain file {CHAINS}")
chain_lines = CHAINS.read_text().splitlines()
if not chain_lines or chain_lines[0].split("\t")[:6] != ["chain", "domain", "head", "tail", "length", "falling"]:
    fail(f"{CHAINS} does not start with the chain table header")
chain_roles = {}
for number, line in enumerate(chain_lines[1:], 2):
    fields = line.split("\t")
    if len(fields) < 6 or not fields[0].isdigit() or not fields[4].isdigit():
        fail(f"{CHAINS}:{number}: cannot read the chain line")
    chain, domain, head, tail, length = fields[:5]
    for port, end in ((head, "in"), (tail, "out")):
        if port not in signal_ports:
            fail(f"{CHAINS}:{number}: chain {chain} {end} {port} is not a pin")
        chain_roles[port] = f"chain {chain} {end} ({domain}, {length} flops)"
if not chain_roles:
    fail(f"{CHAINS} lists no chain")


# MODE COLUMNS
def mode_use(mode, row):
    state = constraints[mode]
    port = row["port"]
    if not row["signal"]:
        return row["function"] if mode == "func" else ""
    if mode == "func":
        use = [row["function"]]
        if port in state["clocks"]:
            use.append(frequency(state["clocks"][port][1]))
        if port in state["held"]:
            use.append(f"held {state['held'][port]}")
        return ", ".join(use)
    if port in state["clocks"]:
        return frequency(state["clocks"][port][1])
    if port in state["held"]:
        return f"held {state['held'][port]}"
    if mode == "shift":
        if port not in chain_roles:
            return "not used"
        use = chain_roles[port]
        if timing(state, port) != timing(constraints["func"], port):
            use += f"; {timing(state, port)}"
        return use
    for pattern, text in MBIST_USE:
        if re.fullmatch(pattern, port):
            return text
    fail(f"pin {port} has no use in mode mbist")


def load(row):
    state = constraints["func"]
    if not row["signal"]:
        return ""
    if row["direction"] == "out":
        if row["port"] not in state["load"]:
            fail(f"output {row['port']} has no board load")
        return f"{state['load'][row['port']]} pF"
    if row["port"] not in state["driver"]:
        fail(f"input {row['port']} has no board driver")
    return f"{state['driver'][row['port']]} driver"


for row in rows:
    if row["signal"] and not timing(constraints["func"], row["port"]):
        fail(f"pin {row['port']} has no board timing in mode func")
    row["columns"] = [row["port"], row["direction"], row["master"], f"{row['centre'][0]:.1f}, {row['centre'][1]:.1f}",
                      mode_use("func", row), mode_use("shift", row), mode_use("mbist", row),
                      timing(constraints["func"], row["port"]), load(row)]
same_mbist = all(timing(constraints["func"], row["port"]) == timing(constraints["mbist"], row["port"])
                 for row in rows if row["signal"])

# DOCUMENT
heading = ["Pad", "Pin", "Dir", "Pad cell", "Bond pad centre (um)", "func", "shift", "mbist", "Board timing", "Load"]
text = [
    ".. Generated by make pins (scripts/pin_table.py).",
    "",
    "Fowey-MCR pins",
    "==============",
    "",
    f"This table is generated by ``make pins PINS_ODB={ODB}``, which runs ``scripts/pin_table.py`` on that "
    f"database, its scan chain file ``{CHAINS.name}`` and the constraint files of every mode. Edit the script, "
    "not this file.",
    "",
    f"The ring holds {len(rows)} pads. They are numbered round the ring from the southwest corner, where the clock "
    "pads are: the south edge from west to east, then the east edge from south to north, the north edge from "
    "east to west and the west edge from north to south. Bond pad centres are in um from the lower left corner "
    f"of the {microns(die.dx()):.0f} by {microns(die.dy()):.0f} um die.",
    "",
    "Board timing is given against the clock at its pad, as minimum / maximum delay, in mode func"
    + (", and mode mbist has the same." if same_mbist else ".")
    + " In shift every pin of a chain keeps that timing unless its shift column says otherwise. Inputs are driven "
    "by the named cell and outputs see the named load. A held pin is set to that value for the whole mode.",
    "",
]
number = 0
for edge, direction in EDGES:
    edge_rows = sorted((row for row in rows if row["edge"] == edge), key=order[edge])
    title = f"{edge.capitalize()} edge, {direction}"
    text += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    lines = [heading]
    for row in edge_rows:
        number += 1
        lines.append([str(number)] + [f"``{cell}``" if index in (0, 2) else cell
                                      for index, cell in enumerate(row["columns"])])
    for cells in lines:
        text.append(f"   * - {cells[0]}")
        text += [f"     - {cell}".rstrip() for cell in cells[1:]]
    text.append("")
OUT.write_text("\n".join(text))
print(f"pins: {number} pads from {ODB} written to {OUT}")
