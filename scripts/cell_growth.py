import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

ODB = Path(os.environ.get("ODB", "build/fowey/7_grt.odb"))
NETLIST = Path(os.environ.get("NETLIST", "build/fowey/synth.v"))

# Name prefixes of the cells that each step adds, and why
KINDS = [
    (r"^master:sg13g2_tie", "tie cell", "reset pins of flops without a reset and SRAM inputs: one a pin from repair_tie_fanout at release 1.1, up to 8 a tie from release 1.2"),
    (r"^master:(bondpad|sg13g2_Filler|sg13g2_Corner)", "pad ring cell", "bond pads, pad fillers and corners"),
    (r"^(TAP|tap)", "well tap", "rows need taps"),
    (r"^sram_diode_", "antenna diode", "beside SRAM inputs and outputs, for the abstract's missing antenna data"),
    (r"^ANTENNA", "antenna diode", "antenna repair at global route"),
    (r"^clock_trunk_", "clock trunk buffer", "designed trunks"),
    (r"^clock_leaf_", "clock leaf buffer", "leaf trees below taps and gates"),
    (r"^clock_delay_", "clock delay cell", "balancing branches to the latest register"),
    (r"^clock_", "clock tree cell", "clock tree, other"),
    (r"^scan_", "scan cell", "head gates, delay cells, hop buffers, output muxes"),
    (r"^fanout_tree_", "fanout tree buffer", "trees by placement for nets of more than 1,000 loads (release 1.2)"),
    (r"^(place|wire|fanout|load_slew|max_cap)\d+", "repair_design buffer", "slew, capacitance, fanout and long wires"),
    (r"^(rebuffer|split)\d+", "repair_timing buffer", "setup buffering"),
    (r"^clone\d+", "repair_timing clone", "setup cloning"),
    (r"^hold\d+", "hold buffer", "hold repair"),
    (r"^(input|output)\d+", "port buffer", "port buffering"),
]


def fail(text):
    print(f"cell-report FAIL: {text}")
    sys.exit(1)


if not NETLIST.is_file():
    fail(f"no netlist {NETLIST}")
if not ODB.is_file():
    fail(f"no database {ODB}")

# Instance names of the synthesized netlist, as escaped identifiers or plain ones
synthesized = set()
pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
for line in NETLIST.read_text().splitlines():
    match = pattern.match(line)
    if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
        name = match.group(2)
        synthesized.add(name[1:] if name.startswith("\\") else name)
if not synthesized:
    fail(f"no instance read from {NETLIST}")

db = odb.dbDatabase.create()
odb.read_db(db, str(ODB))
block = db.getChip().getBlock()

kept = 0
added = Counter()
masters = {}
unknown = Counter()
examples = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") and master.getName().startswith("sg13g2_fill"):
        continue
    name = inst.getName().replace("\\", "")
    if name in synthesized:
        kept += 1
        continue
    for regex, kind, cause in KINDS:
        if re.match(regex, name) or re.match(regex, "master:" + master.getName()):
            added[kind] += 1
            masters.setdefault(kind, Counter())[master.getName()] += 1
            break
    else:
        unknown[master.getName()] += 1
        examples.append(name)

# Repair buffers by the net of the first cell above them that repair did not add
def repaired(inst):
    return re.match(KINDS_BY_NAME["repair_design buffer"], inst.getName()) is not None


def source_net(inst):
    net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not repaired(drivers[0].getInst()):
            return net.getName()
        net = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()][0].getNet()
    return "unconnected"


KINDS_BY_NAME = {kind: regex for regex, kind, _ in KINDS}
sources = Counter(source_net(inst) for inst in block.getInsts() if repaired(inst))

print(f"database {ODB}")
print(f"synthesized instances {len(synthesized)}, kept {kept}, added {sum(added.values()) + sum(unknown.values())}")
causes = {kind: cause for _, kind, cause in KINDS}
for kind, count in added.most_common():
    common = ", ".join(f"{name} {number}" for name, number in masters[kind].most_common(3))
    print(f"  {count:6d}  {kind:22s} {causes[kind]} ({common})")
if unknown:
    print(f"  {sum(unknown.values()):6d}  other: " + ", ".join(f"{n} {c}" for n, c in unknown.most_common(5)))
    print("  e.g. " + ", ".join(examples[:8]))
print("repair_design buffers by the net that they split (fanout limit 8 on every net):")
for net, count in sources.most_common(8):
    print(f"  {count:6d}  {net}")
