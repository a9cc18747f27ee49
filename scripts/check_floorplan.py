import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
ODB = Path(os.environ.get("ODB", ROOT / "build/fowey/4_gpl.odb"))
CHAINS = os.environ.get("CHAINS", "1") != "0"

# Core utilization at RTL freeze is 53%. Placement adds buffers and resizing, and the core is sized from the
# synthesized netlist, so 45% to 60% is held: below it the core could shrink a step, above it global placement
# (density 0.60) leaves the channels no room for repair and routing.
UTILIZATION = (45.0, 60.0)
CHANNEL = (90.0, 110.0)
STRIP_GAP = (95.0, 105.0)
CHAIN_COUNT = 12
SIGNAL_LAYERS = ("Metal1", "Metal5")
SUPPLY_TOP = "TopMetal2"
GRID_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}

# Pad ring of the specification: each edge's groups in order, south from west to east.
PAD_RING = {
    "south": [("core_clk", 1), ("link_clk", 1), ("rst_n", 1), ("test_mode", 1), ("scan_en", 1), ("spi", 4),
              ("VDD", 1), ("VSS", 1), ("link4", 6), ("link5", 6)],
    "east": [("link0", 6), ("VDD", 1), ("VSS", 1), ("IOVDD", 1), ("IOVSS", 1), ("link1", 6)],
    "west": [("link2", 6), ("VDD", 1), ("VSS", 1), ("IOVDD", 1), ("IOVSS", 1), ("link3", 6)],
    "north": [("local", 18), ("VDD", 1), ("VSS", 1)],
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
               "sg13g2_IOPadIOVss": "IOVSS"}

failures = []
notes = []


def check(condition, text):
    if not condition:
        failures.append(text)
    return condition


def microns(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def flow_text(name):
    path = ROOT / "flow" / name
    if not path.is_file():
        failures.append(f"flow file {path} is missing")
        return ""
    return path.read_text()


# DATABASE
if not ODB.is_file():
    print(f"check-floorplan FAIL: no database {ODB}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, str(ODB))
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    print(f"check-floorplan FAIL: {ODB} holds no design")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
die = box(block.getDieArea())
core = box(block.getCoreArea())
instances = list(block.getInsts())
print(f"database {ODB}")

# DIE AND CORE
die_width = microns(die[2] - die[0])
die_height = microns(die[3] - die[1])
check(die_width == die_height, f"die is {die_width:.2f} x {die_height:.2f} um, not square")
check(die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3], "core is not inside the die")
print(f"die {die_width:.2f} x {die_height:.2f} um, core {microns(core[2] - core[0]):.2f} x {microns(core[3] - core[1]):.2f} um")

# UTILIZATION
core_area = microns(core[2] - core[0]) * microns(core[3] - core[1])
cell_area = 0.0
macro_area = 0.0
for inst in instances:
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif master.isCore() and not re.match(r"sg13g2_(fill|decap)_", master.getName()):
        cell_area += area
utilization = 100.0 * (cell_area + macro_area) / core_area
check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
      f"core utilization {utilization:.1f}%, outside {UTILIZATION[0]:.0f}% to {UTILIZATION[1]:.0f}%")
print(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")


# PAD RING
def edge_of(rect):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1],
                 "north": die[3] - rect[3]}
    return min(distances, key=distances.get)


def signal_group(port):
    match = re.match(r"(link\d)_", port)
    if match:
        return match.group(1)
    if port.startswith("local_"):
        return "local"
    if port.startswith("spi_"):
        return "spi"
    return port


pads = {edge: [] for edge in PAD_RING}
for inst in instances:
    master_name = inst.getMaster().getName()
    if not master_name.startswith("sg13g2_IOPad"):
        continue
    if master_name in SUPPLY_PADS:
        group = SUPPLY_PADS[master_name]
    else:
        pad_pin = inst.findITerm("pad")
        net = pad_pin.getNet() if pad_pin else None
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if not check(len(ports) == 1, f"pad {inst.getName()} does not reach exactly one pin"):
            continue
        group = signal_group(ports[0])
    rect = box(inst.getBBox())
    edge = edge_of(rect)
    position = rect[0] if edge in ("south", "north") else rect[1]
    pads[edge].append((position, group, inst.getName()))

for edge, groups in PAD_RING.items():
    placed = sorted(pads[edge])
    expected = [name for name, count in groups for _ in range(count)]
    found = [group for _, group, _ in placed]
    # South is listed west to east; the other edges may run either way.
    if edge == "south":
        matches = found == expected
    else:
        matches = found == expected or found == expected[::-1]
    check(matches, f"{edge} edge pads {found} do not follow the pad ring table {expected}")
    print(f"{edge}: {len(found)} pads")
check(sum(len(edge) for edge in pads.values()) == 75, "the ring does not hold 75 pads")
south = [group for _, group, _ in sorted(pads["south"])]
check(south[:2] == ["core_clk", "link_clk"], f"the two westmost south pads are {south[:2]}, not the clock pads")

# SRAM BLOCK
macros = [inst for inst in instances if inst.getMaster().isBlock()]
check(len(macros) == 12, f"{len(macros)} SRAMs, expected 12")
strips = {}
for inst in macros:
    rect = box(inst.getBBox())
    check(core[0] <= rect[0] and core[1] <= rect[1] and rect[2] <= core[2] and rect[3] <= core[3],
          f"{inst.getName()} is not inside the core")
    name = inst.getName().replace("\\", "")
    match = re.search(r"slot\[(\d)\]\.u_(key|route)\.u_macro$", name)
    if not check(match, f"SRAM {name} has no slot and kind in its name"):
        continue
    strips.setdefault(int(match.group(1)), {})[match.group(2)] = inst


def pin_edge(inst):
    # Side of the placed macro that holds its signal pins: LEF pin shapes moved by the placed orientation.
    rect = box(inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box(iterm.getBBox())
        distances = {"bottom": pin[1] - rect[1], "top": rect[3] - pin[3], "left": pin[0] - rect[0],
                     "right": rect[2] - pin[2]}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else "mixed"


strip_boxes = []
for slot in range(6):
    kinds = strips.get(slot, {})
    if not check(set(kinds) == {"key", "route"}, f"slot {slot} lacks its key or route SRAM"):
        continue
    key = box(kinds["key"].getBBox())
    route = box(kinds["route"].getBBox())
    gap = microns(route[0] - key[2])
    check(key[1] == route[1] and key[3] == route[3], f"slot {slot}: key and route SRAMs are not in one strip")
    check(STRIP_GAP[0] <= gap <= STRIP_GAP[1], f"slot {slot}: route SRAM is {gap:.1f} um east of the key SRAM")
    edges = {pin_edge(kinds["key"]), pin_edge(kinds["route"])}
    check(len(edges) == 1, f"slot {slot}: key and route pins face different ways {edges}")
    orientations = {str(kinds["key"].getOrient()), str(kinds["route"].getOrient())}
    strip_boxes.append((key[1], slot, (key[0], key[1], route[2], key[3]), edges.pop(), orientations))

strip_boxes.sort()
for pair in range(len(strip_boxes) // 2):
    lower = strip_boxes[2 * pair]
    upper = strip_boxes[2 * pair + 1]
    channel = microns(upper[2][1] - lower[2][3])
    check(lower[3] == "top" and upper[3] == "bottom",
          f"slots {lower[1]} and {upper[1]}: pins face {lower[3]} and {upper[3]}, not the channel between them")
    check(CHANNEL[0] <= channel <= CHANNEL[1], f"slots {lower[1]} and {upper[1]}: channel {channel:.1f} um")
    print(f"pair of slots {lower[1]} (below, {'/'.join(sorted(lower[4]))}, pins {lower[3]}) and {upper[1]} "
          f"(above, {'/'.join(sorted(upper[4]))}, pins {upper[3]}): channel {channel:.1f} um")

# KEEP-OUTS
# The flow's row cut halo around each SRAM, and its placement blockages. No row may enter a halo, and once cells
# sit on rows (after legalization) no cell may enter either. Global placement is not legal, so there it is a note.
floorplan = flow_text("floorplan.tcl")
halo = re.search(r"cut_rows\s+-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)", floorplan)
keepouts = []
halos = []
if check(halo, "no cut_rows halo found in the flow's floorplan"):
    halo_x = round(float(halo.group(1)) * dbu)
    halo_y = round(float(halo.group(2)) * dbu)
    for inst in macros:
        rect = box(inst.getBBox())
        keepouts.append((inst.getName(), (rect[0] - halo_x, rect[1] - halo_y, rect[2] + halo_x, rect[3] + halo_y)))
    halos = list(keepouts)
for blockage in block.getBlockages():
    keepouts.append(("placement blockage", box(blockage.getBBox())))
check(keepouts, "no keep-outs found")
rows = {}
crossing = []
for row in block.getRows():
    rect = box(row.getBBox())
    rows.setdefault(rect[1], []).append((rect[0], rect[2], row.getSite().getWidth()))
    for name, area in halos:
        if overlaps(rect, area):
            crossing.append(f"{row.getName()} in {name}")
            break
check(not crossing, f"{len(crossing)} rows enter an SRAM halo, first: {crossing[:3]}")


def on_row(rect):
    for low, high, site in rows.get(rect[1], []):
        if low <= rect[0] and rect[2] <= high and (rect[0] - low) % site == 0:
            return True
    return False


intruders = []
off_rows = 0
for inst in instances:
    if not inst.getMaster().isCore():
        continue
    rect = box(inst.getBBox())
    if not on_row(rect):
        off_rows += 1
    for name, area in keepouts:
        if overlaps(rect, area):
            intruders.append(f"{inst.getName()} in {name}")
            break
if off_rows:
    notes.append(f"{off_rows} cells are off the rows (not legalized yet), {len(intruders)} of all cells lie over "
                 f"SRAM keep-outs and are left to legalization")
else:
    check(not intruders, f"{len(intruders)} standard cells in an SRAM keep-out, first: {intruders[:3]}")
print(f"keep-outs: {len(keepouts)}, rows inside: {len(crossing)}, cells inside: {len(intruders)}, cells off the rows: {off_rows}")

# SCAN FLOPS
flops = [inst for inst in instances if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check(flops, "no flip-flops found")
check(not plain, f"{len(plain)} flip-flops are not scan flops, first: {plain[:3]}")
print(f"flip-flops: {len(flops)}, not scan: {len(plain)}")


# SCAN CHAINS
# Until stitching, the flow ties each scan input to the functional data. A chain link is a scan input fed by
# another flop's output (through buffers and hold delay cells) that is not also the flop's data, and a chain starts
# at a link receive data pad.
def driver(iterm):
    net = iterm.getNet() if iterm else None
    while net is not None:
        sources = [item for item in net.getITerms() if item.isOutputSignal()]
        if len(sources) != 1:
            return None
        inst = sources[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_tie", master):
            return master
        if not re.match(r"sg13g2_(buf|dlygate)", master):
            return sources[0]
        net = inst.findITerm("A").getNet()
    return None


def is_flop(source):
    return not isinstance(source, str) and source is not None and re.match(r"sg13g2_s?df", source.getInst().getMaster().getName())


# A chain head takes its receive pad through an AND gate whose other input is test_mode.
def is_head_gate(source):
    if isinstance(source, str) or source is None or not re.match(r"sg13g2_and2_", source.getInst().getMaster().getName()):
        return False
    pad = driver(source.getInst().findITerm("A"))
    return (not isinstance(pad, str) and pad is not None and pad.getInst().getMaster().getName() == "sg13g2_IOPadIn"
            and re.search(r"link\d_rx_data", pad.getInst().getName()) is not None)


links = 0
heads = 0
loose = []
for inst in flops:
    scan_source = driver(inst.findITerm("SCD"))
    data_source = driver(inst.findITerm("D"))
    if is_flop(scan_source) and scan_source != data_source:
        links += 1
    elif scan_source != data_source and is_head_gate(scan_source):
        heads += 1
    else:
        loose.append(inst.getName())
if links == 0:
    if CHAINS:
        failures.append("scan chains not stitched yet (CHAINS=0 turns this item off)")
    else:
        notes.append("scan chains not stitched yet, not checked (CHAINS=0)")
else:
    check(not loose, f"{len(loose)} scan flops are in no chain, first: {loose[:3]}")
    check(heads == CHAIN_COUNT, f"{heads} chains start at a link receive data pad, expected {CHAIN_COUNT}")
    notes.append("chain tails at the link transmit data pads and clock domains along a chain are not traced")
print(f"scan chain links: {links}, chain heads: {heads}, flops in no chain: {len(loose)}")

# ROUTING LAYERS
# Signals from the flow's settings and the database, supply from the grid script and the supply wires.
tech = db.getTech()
levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
names = {level: name for name, level in levels.items()}
settings = " ".join(flow_text(name) for name in ("setup.tcl", "floorplan.tcl", "global_place.tcl", "detail_place.tcl"))
routing = [path for path in sorted((ROOT / "flow").glob("*.tcl")) if "set_routing_layers" in path.read_text()]
signal_setting = None
for path in routing:
    match = re.search(r"set_routing_layers\b.*?-signal\s+\{?(\w+)-(\w+)", path.read_text())
    if match:
        signal_setting = (match.group(1), match.group(2))
if check(signal_setting, "no flow script sets the signal routing layers (set_routing_layers -signal)"):
    low, high = signal_setting
    check(low in levels and high in levels and levels[SIGNAL_LAYERS[0]] <= levels[low] and high == SIGNAL_LAYERS[1],
          f"flow routes signals on {low} to {high}, the specification allows {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
database_high = names.get(block.getMaxRoutingLayer(), str(block.getMaxRoutingLayer()))
database_low = names.get(block.getMinRoutingLayer(), str(block.getMinRoutingLayer()))
check(block.getMaxRoutingLayer() <= levels[SIGNAL_LAYERS[1]],
      f"database routes signals on {database_low} to {database_high}, above {SIGNAL_LAYERS[1]}")
print(f"signal routing layers: flow {signal_setting}, database {database_low} to {database_high}")

pdn = flow_text("pdn.tcl")
grid = set()
for group in re.findall(r"-layers?\s+(\{[^}]*\}|\S+)", pdn):
    grid.update(group.strip("{}").split())
check(grid and all(layer in levels and levels[layer] <= levels[SUPPLY_TOP] for layer in grid),
      f"grid script layers {sorted(grid)} go beyond {SUPPLY_TOP}")
check(GRID_LAYERS <= grid, f"grid script lacks {sorted(GRID_LAYERS - grid)}")
supply_layers = set()
signal_wire_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                signal_wire_layers.add(decoder.getLayer().getName())
check(all(levels.get(layer, 99) <= levels[SUPPLY_TOP] for layer in supply_layers),
      f"supply wires on {sorted(supply_layers)}, above {SUPPLY_TOP}")
check(all(levels.get(layer, 99) <= levels[SIGNAL_LAYERS[1]] for layer in signal_wire_layers),
      f"signal wires on {sorted(signal_wire_layers)}, above {SIGNAL_LAYERS[1]}")
print(f"grid script layers {sorted(grid)}, supply wires {sorted(supply_layers)}, signal wires {sorted(signal_wire_layers) or 'none yet'}")

# VERDICT
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    print(f"check-floorplan FAIL: {len(failures)} items")
    sys.exit(1)
print("check-floorplan PASS")
