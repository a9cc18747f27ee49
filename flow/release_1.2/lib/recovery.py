"""Release 1.2: edits by placement that are too slow in Tcl, run by openroad -python from a stage's script.

    recovery.py share IN.odb OUT.odb   fanout splits out, shared tie cells and fanout trees on a globally placed database

Only release 1.2's stages call it.
"""

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

TIE_SPAN = 150.0     # um, half perimeter of a tie's group
FANOUT = 8           # the Liberty fanout limit, which sign-off checks on every net
TREE_LOADS = 1000    # nets of more loads get a tree of their own; smaller ones keep global placement's
SRAM_PREFIX = "RM_IHPSG13_"


def fail(text):
    print(f"recovery FAIL: {text}")
    sys.exit(1)


class Block:
    def __init__(self, design):
        self.design = design
        self.block = design.getBlock()
        self.db = self.block.getDataBase()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.caps = {}
        self.boxes = []
        for inst in self.block.getInsts():
            if inst.getMaster().getName().startswith(SRAM_PREFIX):
                box = inst.getBBox()
                self.boxes.append((box.xMin() / self.dbu + 1.0, box.yMin() / self.dbu + 1.0,
                                   box.xMax() / self.dbu - 1.0, box.yMax() / self.dbu - 1.0))
        if len(self.boxes) != 12:
            fail(f"found {len(self.boxes)} SRAMs, expected 12")

    def location(self, iterm):
        master = iterm.getInst().getMaster()
        if master.isBlock() or master.isPad():
            found, x, y = iterm.getAvgXY()
            if found:
                return x / self.dbu, y / self.dbu
        box = iterm.getInst().getBBox()
        return (box.xMin() + box.xMax()) / 2.0 / self.dbu, (box.yMin() + box.yMax()) / 2.0 / self.dbu

    def pin_cap(self, iterm):
        """Input capacitance in fF from the first Liberty view that the session read."""
        key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        if key not in self.caps:
            text = self.design.evalTclString(
                f"set p [lindex [get_lib_pins -quiet */{key[0]}/{key[1]}] 0]; "
                "if {$p eq \"\"} {expr 0} else {get_property $p capacitance}")
            try:
                self.caps[key] = 1000.0 * float(text)
            except ValueError:
                fail(f"no capacitance for {key[0]}/{key[1]}: {text!r}")
            if self.caps[key] == 0.0:
                fail(f"no Liberty pin {key[0]}/{key[1]}")
        return self.caps[key]

    def crosses(self, items):
        x0, y0, x1, y1 = extent(items)
        return any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0 for bx0, by0, bx1, by1 in self.boxes)

    def groups(self, items, size, span, strips=True):
        """Halves of the spread into as few groups of at most size as halving gives, split further while a group
        spans more than span um or, with strips, overlaps an SRAM."""
        if len(items) <= 1:
            return [items]
        x0, y0, x1, y1 = extent(items)
        if len(items) <= size and (x1 - x0) + (y1 - y0) <= span and not (strips and self.crosses(items)):
            return [items]
        axis = 0 if x1 - x0 >= y1 - y0 else 1
        ordered = sorted(items, key=lambda item: (item[axis], item[1 - axis]))
        count = max(2, math.ceil(len(items) / size))
        first = max(1, math.ceil(len(items) * (count // 2) / count))
        return self.groups(ordered[:first], size, span, strips) + self.groups(ordered[first:], size, span, strips)

    def place(self, inst, x, y):
        core = self.block.getCoreArea()
        master = inst.getMaster()
        px = min(max(x * self.dbu - master.getWidth() / 2.0, core.xMin()), core.xMax() - master.getWidth())
        py = min(max(y * self.dbu - master.getHeight() / 2.0, core.yMin()), core.yMax() - master.getHeight())
        inst.setLocation(int(round(px)), int(round(py)))
        inst.setPlacementStatus("PLACED")


def extent(items):
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    return min(xs), min(ys), max(xs), max(ys)


def centre(items):
    return sum(item[0] for item in items) / len(items), sum(item[1] for item in items) / len(items)


def move(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def buffer_for(load):
    """The smallest buffer whose output slew at typical stays near 100 ps at this load in fF (the kit's tables:
    104 ps at 23, 47, 94 and 187 fF for sg13g2_buf_1, 2, 4 and 8). Sized for 250 ps, the trees' wires round the SRAM
    block left thousands of slew and capacitance misses at global route (runs/release_1_2_recovery.rst)."""
    for master, limit in (("sg13g2_buf_1", 20.0), ("sg13g2_buf_2", 40.0), ("sg13g2_buf_4", 80.0),
                          ("sg13g2_buf_8", 160.0)):
        if load < limit:
            return master
    return "sg13g2_buf_16"


def group_load(top, items):
    """Pins, and wire at 0.21 fF/um over 1.3 times the half perimeter of the pins."""
    x0, y0, x1, y1 = extent(items)
    return 0.21 * 1.3 * ((x1 - x0) + (y1 - y0)) + sum(top.pin_cap(item[2]) for item in items)


def strip_fanout_splits(top):
    """Global placement keeps the buffers of its timing-driven repair, named placeN: fanout splits, mostly of
    sg13g2_buf_1, and repeaters on long wires. The trees of nets of more than TREE_LOADS loads are taken out and the
    net joined again, for fanout_trees to rebuild with fewer cells: scan_en, core_rst_n and link_rst_n, quiet in
    function. Smaller nets keep theirs, which the timing-driven placement placed with the logic: rebuilt after it, the
    trees of the 100 nets over 64 loads crowded global routing and its repair (runs/release_1_2_recovery.rst)."""
    block = top.block

    def repaired(inst):
        return re.match(r"place\d+$", inst.getName()) is not None

    def walk(net, leaves, buffers):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if repaired(inst):
                buffers.append(inst)
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                walk(output.getNet(), leaves, buffers)
            else:
                leaves.append(iterm)

    removed = 0
    trees = 0
    for net in list(block.getNets()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or repaired(drivers[0].getInst()) or net.getBTerms():
            continue
        leaves, buffers = [], []
        walk(net, leaves, buffers)
        if not buffers or len(leaves) <= TREE_LOADS:
            continue
        if any(inner.getBTerms() for inner in
               ([term for term in b.getITerms() if term.isOutputSignal()][0].getNet() for b in buffers)):
            continue
        inner_nets = [[term for term in b.getITerms() if term.isOutputSignal()][0].getNet() for b in buffers]
        for leaf in leaves:
            move(leaf, net)
        for inst in buffers:
            odb.dbInst.destroy(inst)
        for inner in inner_nets:
            if not inner.getITerms() and not inner.getBTerms():
                odb.dbNet.destroy(inner)
        removed += len(buffers)
        trees += 1
    kept = sum(1 for inst in block.getInsts() if repaired(inst))
    print(f"global placement buffers: {removed} fanout splits taken out of {trees} nets, {kept} kept")


def share_ties(top):
    """repair_tie_fanout gives every tied pin a tie of its own. The pins of one value are grouped by placement, at
    most 8 to a tie, within TIE_SPAN and never across an SRAM, one tie at each group's centre."""
    block = top.block
    for master_name, prefix in (("sg13g2_tiehi", "tie_hi"), ("sg13g2_tielo", "tie_lo")):
        master = top.db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        items = []
        old_insts = []
        old_nets = []
        for inst in block.getInsts():
            if inst.getMaster().getName() != master_name:
                continue
            net = None
            for iterm in inst.getITerms():
                if iterm.isOutputSignal():
                    net = iterm.getNet()
            if net is not None and net.getBTerms():
                continue
            old_insts.append(inst)
            if net is None:
                continue
            old_nets.append(net)
            for iterm in net.getITerms():
                if iterm.isInputSignal():
                    items.append((*top.location(iterm), iterm))
        groups = [group for group in top.groups(items, FANOUT, TIE_SPAN) if group]
        for inst in old_insts:
            odb.dbInst.destroy(inst)
        for number, group in enumerate(groups, 1):
            name = f"{prefix}_{number}"
            inst = odb.dbInst.create(block, master, name)
            net = odb.dbNet.create(block, f"{name}_net")
            for iterm in inst.getITerms():
                if iterm.isOutputSignal():
                    iterm.connect(net)
            for item in group:
                move(item[2], net)
            top.place(inst, *centre(group))
        for net in old_nets:
            if not net.getITerms() and not net.getBTerms():
                odb.dbNet.destroy(net)
        print(f"shared ties {master_name}: {len(items)} pins, {len(old_insts)} ties before, {len(groups)} after")


def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    for iterm in net.getITerms():
        pin = iterm.getMTerm().getName()
        if pin.endswith("CLK") or pin == "GCLK":
            return True
    return False


def fanout_trees(top):
    """Every signal net with more than TREE_LOADS loads gets a tree by placement, level by level: the loads in groups of
    at most FANOUT by halves of their spread, a buffer at each group's centre sized for its load. At the last level
    the driver keeps the loads nearest to it beside the fewest buffers that meet the bar, ceil((n - 8) / 7) for n
    items. Clock nets, tie nets and nets that reach a port are left alone."""
    block = top.block
    nets = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getBTerms():
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(loads) <= TREE_LOADS or len(drivers) != 1:
            continue
        if drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie") or is_clock_net(net):
            continue
        nets.append((net, drivers[0]))
    buffers = 0
    sizes = {}
    for net, driver in nets:
        dx, dy = top.location(driver)
        items = [(*top.location(iterm), iterm) for iterm in net.getITerms() if iterm.isInputSignal()]
        level = 0
        while len(items) > FANOUT:
            level += 1
            count = len(items)
            direct = []
            if count <= FANOUT * FANOUT:
                needed = math.ceil((count - FANOUT) / (FANOUT - 1))
                ordered = sorted(items, key=lambda item: abs(item[0] - dx) + abs(item[1] - dy))
                keep = max(0, count - FANOUT * needed)
                direct, items = ordered[:keep], ordered[keep:]
            groups = top.groups(items, FANOUT, 1e9, strips=False)
            if len(groups) >= count:
                fail(f"net {net.getName()}: level {level} has {len(groups)} groups for {count} loads")
            following = []
            for group in groups:
                x, y = centre(group)
                master_name = buffer_for(group_load(top, group))
                sizes[master_name] = sizes.get(master_name, 0) + 1
                buffers += 1
                name = f"fanout_tree_{buffers}"
                inst = odb.dbInst.create(block, top.db.findMaster(master_name), name)
                out = odb.dbNet.create(block, f"{name}_out")
                inst.findITerm("X").connect(out)
                for item in group:
                    move(item[2], out)
                inst.findITerm("A").connect(net)
                top.place(inst, x, y)
                following.append((x, y, inst.findITerm("A")))
            items = following + direct
        if len(items) > FANOUT:
            fail(f"net {net.getName()} ends with {len(items)} loads on its driver")
    print(f"fanout trees: {len(nets)} nets, {buffers} buffers "
          f"({', '.join(f'{k} {v}' for k, v in sorted(sizes.items()))})")


def main():
    if len(sys.argv) != 4 or sys.argv[1] != "share":
        fail("usage: recovery.py share IN.odb OUT.odb")
    step, source, target = sys.argv[1:]
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/setup.tcl")
    design.readDb(source)
    top = Block(design)
    strip_fanout_splits(top)
    share_ties(top)
    fanout_trees(top)
    design.evalTclString("global_connect")
    design.writeDb(target)


main()
