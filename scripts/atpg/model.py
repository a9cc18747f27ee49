import itertools
import re
from collections import defaultdict, deque

import numpy as np

from netlist import NetlistError, evaluate, parse_function, read_cells, read_netlist, tree_pins

INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR = range(12)
OP_NAMES = ["INPUT", "CONST0", "CONST1", "CONSTX", "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR"]

# Pattern kinds. RELAXED is never applied: it frees every input but test_mode and observes the SRAM inputs too,
# so a fault it cannot detect has no test at all.
SHIFT, CAPTURE_CORE, CAPTURE_LINK, CAPTURE_SPI, RESET, RELAXED = range(6)
KIND_NAMES = ["shift", "capture core_clk", "capture link_clk", "capture spi_sclk", "reset", "relaxed"]
CLOCK_PORTS = ["core_clk", "link_clk", "spi_sclk"]
CAPTURE_KIND = {"core_clk": CAPTURE_CORE, "link_clk": CAPTURE_LINK, "spi_sclk": CAPTURE_SPI}
ALL_KINDS = (1 << 6) - 1

SRAM_PREFIX = "RM_IHPSG13"
NO_FAULT_CELLS = re.compile(r"sg13g2_(antenna|fill|decap|tap)|bondpad")
SRAM_FUNCTIONAL = re.compile(r"A_(CLK|MEN|WEN|REN|ADDR|DIN|BM)(\[\d+\])?$")
SRAM_DELAY = re.compile(r"A_DLY$")
SRAM_BIST = re.compile(r"A_BIST_\w+(\[\d+\])?$")


class Model:
    """Flat gate model of one capture frame of the netlist under test_mode = 1."""

    def __init__(self, netlist_path, chains_path=None, cells=None):
        self.cells = cells or read_cells()
        self.netlist = read_netlist(netlist_path)
        self.proto_op = []
        self.proto_fanin = []
        self.proto_name = []
        self.proto_clock = []
        self.sites = []              # (instance, pin, proto node, in/out)
        self.sram_pins = []          # (instance, pin, proto node, "functional"/"bist")
        self.sram_outputs = []       # proto nodes of SRAM data outputs
        self.flops = []              # dicts: instance, state, cap, clock port, edge
        self.sequential_pins = []    # input pins of flops and clock gates
        self.inputs = {}             # port -> proto node
        self.outputs = {}            # port -> proto node of the pad's core pin
        self._build()
        self._sort()
        self.chains = read_chains(chains_path) if chains_path else None

    # PROTO NODES
    def node(self, op, fanin=(), name=""):
        self.proto_op.append(op)
        self.proto_fanin.append(list(fanin))
        self.proto_name.append(name)
        self.proto_clock.append(False)
        return len(self.proto_op) - 1

    def emit(self, tree, pins, clock=False):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return self.node(CONST1 if tree[1] else CONST0)
        if kind == "not":
            inner = self.emit(tree[1], pins, clock)
            return self.node(BUF if clock else NOT, [inner])
        terms = [self.emit(term, pins, clock) for term in tree[1]]
        return self.node({"and": AND, "or": OR, "xor": XOR}[kind], terms)

    def _build(self):
        ports = self.netlist["ports"]
        instances = self.netlist["instances"]
        alias = {}
        for left, right in self.netlist["assigns"]:
            alias[left] = right

        def resolve(net):
            seen = 0
            while net in alias:
                net = alias[net]
                seen += 1
                if seen > 100:
                    raise NetlistError(f"assign loop at {net}")
            return net

        # drivers
        driver = {}
        for port, direction in ports.items():
            if direction == "input":
                driver[port] = ("port", port)
        for master, name, connections in instances:
            if master.startswith(SRAM_PREFIX):
                outputs = [pin for pin in connections if pin.startswith("A_DOUT")]
            elif NO_FAULT_CELLS.match(master) or not connections:
                continue
            else:
                cell = self.cell(master, name)
                outputs = [pin for pin in connections if pin in cell.outputs]
            for pin in outputs:
                net = resolve(connections[pin])
                if net in driver:
                    raise NetlistError(f"net {net} has two drivers")
                driver[net] = (name, pin)

        # clock nets, traced from the clock pads through buffers, inverters and clock gates
        pad_of = {name: (master, connections) for master, name, connections in instances}
        sinks = defaultdict(list)
        for master, name, connections in instances:
            for pin, net in connections.items():
                net = resolve(net)
                if driver.get(net) != (name, pin):
                    sinks[net].append((master, name, pin))
        self.clock_parity = {}
        self.clock_root = {}
        queue = deque()
        for port in CLOCK_PORTS:
            for master, name, pin in sinks[port]:
                if NO_FAULT_CELLS.match(master):
                    continue
                if not master.startswith("sg13g2_IOPadIn"):
                    raise NetlistError(f"clock port {port} reaches {name} without a pad")
                net = resolve(pad_of[name][1]["p2c"])
                self.clock_parity[net] = 0
                self.clock_root[net] = port
                queue.append(net)
        while queue:
            net = queue.popleft()
            for master, name, pin in sinks[net]:
                cell = self.cells.get(master)
                if master.startswith(SRAM_PREFIX) or (cell and (cell.flop or cell.clock_gate)):
                    continue
                if NO_FAULT_CELLS.match(master):
                    continue
                if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                    raise NetlistError(f"clock net {net} drives {name} ({master}) pin {pin}")
                function = parse_function(cell.functions[cell.outputs[0]])
                inverting = evaluate(function, {pin: 0}) == 1
                out = resolve(pad_of[name][1][cell.outputs[0]])
                self.clock_parity[out] = self.clock_parity[net] ^ int(inverting)
                self.clock_root[out] = self.clock_root[net]
                queue.append(out)
            for master, name, pin in sinks[net]:
                cell = self.cells.get(master)
                if cell and cell.clock_gate and pin == cell.clock_gate["clock"][0]:
                    out = resolve(pad_of[name][1][cell.clock_gate["output"][0]])
                    self.clock_parity[out] = self.clock_parity[net]
                    self.clock_root[out] = self.clock_root[net]
                    queue.append(out)

        # nets: one proto node each, made on first use
        net_node = {}
        pending = {}

        def net_of(net):
            net = resolve(net)
            if net == "1'b0":
                return self.node(CONST0, name="1'b0")
            if net == "1'b1":
                return self.node(CONST1, name="1'b1")
            if net not in net_node:
                node = self.node(BUF, [], name=net)
                net_node[net] = node
                pending[node] = net
            return net_node[net]

        for port, direction in ports.items():
            if direction == "input":
                self.inputs[port] = self.node(INPUT, name=f"port {port}")

        def branch(name, pin, connections, clock=False):
            node = self.node(BUF, [net_of(connections[pin])], name=f"{name}/{pin}")
            self.proto_clock[node] = clock
            return node

        # cells
        output_node = {}
        for master, name, connections in instances:
            if master.startswith(SRAM_PREFIX):
                for pin, net in connections.items():
                    if pin.startswith("A_DOUT"):
                        node = self.node(CONSTX, name=f"{name}/{pin}")
                        output_node[(name, pin)] = node
                        self.sram_outputs.append(node)
                    else:
                        clock = resolve(net) in self.clock_parity
                        node = branch(name, pin, connections, clock)
                        if SRAM_BIST.match(pin):
                            self.sram_pins.append((name, pin, node, "bist"))
                        elif SRAM_FUNCTIONAL.match(pin):
                            self.sram_pins.append((name, pin, node, "functional"))
                        elif SRAM_DELAY.match(pin):
                            self.sram_pins.append((name, pin, node, "delay"))
                        else:
                            raise NetlistError(f"SRAM pin {name}/{pin} is not known")
                continue
            if NO_FAULT_CELLS.match(master) or not connections:
                continue
            cell = self.cell(master, name)
            if master.startswith("sg13g2_IOPadIn"):
                pad = self.inputs.get(resolve(connections.get("pad", "")))
                if pad is None:
                    raise NetlistError(f"input pad {name} is not on an input port")
                out = self.node(BUF, [pad], name=f"{name}/p2c")
                self.proto_clock[out] = resolve(connections["p2c"]) in self.clock_parity
                output_node[(name, "p2c")] = out
                self.sites.append((name, "p2c", out, "out"))
                continue
            if master.startswith("sg13g2_IOPadOut"):
                port = resolve(connections.get("pad", ""))
                if ports.get(port) != "output":
                    raise NetlistError(f"output pad {name} is not on an output port")
                node = branch(name, "c2p", connections)
                self.outputs[port] = node
                self.sites.append((name, "c2p", node, "in"))
                continue
            if master.startswith("sg13g2_IOPad"):
                if any(pin in cell.inputs + cell.outputs for pin in connections):
                    raise NetlistError(f"pad {name} ({master}) is not modelled")
                continue
            if cell.unsupported:
                raise NetlistError(f"{name} ({master}): {cell.unsupported}")
            missing = [pin for pin in cell.inputs if pin not in connections]
            if missing:
                raise NetlistError(f"{name} ({master}): unconnected inputs {missing}")
            clock_cell = any(resolve(connections.get(out, "")) in self.clock_parity for out in cell.outputs) \
                and not cell.clock_gate
            pins = {}
            for pin in cell.inputs:
                clock = resolve(connections[pin]) in self.clock_parity and (
                    clock_cell or pin in cell.clock_pins or (cell.flop and pin == cell.flop["clocked_on"])
                    or (cell.clock_gate and pin == cell.clock_gate["clock"][0]))
                pins[pin] = branch(name, pin, connections, clock)
                self.sites.append((name, pin, pins[pin], "in"))
            if cell.flop or cell.clock_gate:
                self.sequential_pins += list(pins.values())
            if cell.flop:
                self._flop(name, cell, connections, pins, output_node, resolve)
            elif cell.clock_gate:
                gate = cell.clock_gate
                enable = self.node(OR, [pins[pin] for pin in gate["enable"]], name=f"{name}/enable")
                out = self.node(AND, [pins[gate["clock"][0]], enable], name=f"{name}/{gate['output'][0]}")
                self.proto_clock[out] = True
                output_node[(name, gate["output"][0])] = out
                self.sites.append((name, gate["output"][0], out, "out"))
            else:
                for pin in cell.outputs:
                    if pin not in connections:
                        continue
                    tree = parse_function(cell.functions[pin])
                    inner = self.emit(tree, pins, clock_cell)
                    out = self.node(BUF, [inner], name=f"{name}/{pin}")
                    self.proto_clock[out] = clock_cell
                    output_node[(name, pin)] = out
                    self.sites.append((name, pin, out, "out"))

        # tie each net node to its driver
        for node, net in pending.items():
            source = driver.get(net)
            if source is None:
                self.proto_op[node] = CONSTX
                self.proto_name[node] = f"undriven {net}"
                self.undriven = getattr(self, "undriven", []) + [net]
            elif source[0] == "port":
                self.proto_fanin[node] = [self.inputs[source[1]]]
            else:
                self.proto_fanin[node] = [output_node[source]]
            self.proto_clock[node] = net in self.clock_parity
        self.net_node = net_node

    def cell(self, master, name):
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"{name}: no Liberty cell {master}")
        return cell

    def _flop(self, name, cell, connections, pins, output_node, resolve):
        flop = cell.flop
        state = self.node(INPUT, name=f"state {name}")
        clock_pin = flop["clocked_on"]
        if clock_pin not in pins:
            raise NetlistError(f"{name}: clocked_on {clock_pin} is not a pin")
        clock_net = resolve(connections[clock_pin])
        if clock_net not in self.clock_parity:
            raise NetlistError(f"{name}: clock pin is not on a clock net")
        values = dict(pins)
        next_state = self.emit(parse_function(flop["next_state"]), values)
        clock = pins[clock_pin]
        held = self.node(OR, [self.node(AND, [clock, next_state]),
                              self.node(AND, [self.node(NOT, [clock]), state])])
        if "preset" in flop:
            held = self.node(OR, [self.emit(parse_function(flop["preset"]), values), held])
        if "clear" in flop:
            held = self.node(AND, [self.node(NOT, [self.emit(parse_function(flop["clear"]), values)]), held])
        capture = self.node(BUF, [held], name=f"capture {name}")
        for pin in cell.outputs:
            if pin not in connections:
                continue
            function = cell.functions[pin]
            if function == flop["state"]:
                out = self.node(BUF, [state], name=f"{name}/{pin}")
            elif function == flop["inverse"]:
                out = self.node(NOT, [state], name=f"{name}/{pin}")
            else:
                raise NetlistError(f"{name}: output {pin} = {function} is not the flop state")
            output_node[(name, pin)] = out
            self.sites.append((name, pin, out, "out"))
        self.flops.append({"instance": name, "state": state, "capture": capture,
                           "clock": self.clock_root[clock_net],
                           "edge": "fall" if self.clock_parity[clock_net] else "rise",
                           "scan_in": pins.get("SCD"), "data": pins.get("D"), "scan_enable": pins.get("SCE")})

    # TOPOLOGICAL ORDER
    def _sort(self):
        count = len(self.proto_op)
        indegree = [len(fanin) for fanin in self.proto_fanin]
        fanout = [[] for _ in range(count)]
        for node, fanin in enumerate(self.proto_fanin):
            for source in fanin:
                fanout[source].append(node)
        ready = deque(node for node in range(count) if indegree[node] == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            for sink in fanout[node]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != count:
            stuck = [self.proto_name[node] for node in range(count) if indegree[node] > 0][:10]
            raise NetlistError(f"combinational loop through {stuck}")
        new_id = np.empty(count, dtype=np.int64)
        new_id[order] = np.arange(count)
        self.new_id = new_id
        self.op = np.array([self.proto_op[node] for node in order], dtype=np.int32)
        starts = [0]
        flat = []
        for node in order:
            flat += [int(new_id[source]) for source in self.proto_fanin[node]]
            starts.append(len(flat))
        self.fanin_start = np.array(starts, dtype=np.int32)
        self.fanin = np.array(flat, dtype=np.int32)
        self.name = [self.proto_name[node] for node in order]
        self.is_clock = np.array([self.proto_clock[node] for node in order], dtype=np.uint8)
        remap = lambda node: int(new_id[node])
        self.sites = [(instance, pin, remap(node), side) for instance, pin, node, side in self.sites]
        self.sram_pins = [(instance, pin, remap(node), port) for instance, pin, node, port in self.sram_pins]
        self.sram_outputs = [remap(node) for node in self.sram_outputs]
        self.sequential_pins = [remap(node) for node in self.sequential_pins]
        for flop in self.flops:
            for key in ("state", "capture", "scan_in", "data", "scan_enable"):
                if flop[key] is not None:
                    flop[key] = remap(flop[key])
        self.inputs = {port: remap(node) for port, node in self.inputs.items()}
        self.outputs = {port: remap(node) for port, node in self.outputs.items()}
        self.net_node = {net: remap(node) for net, node in self.net_node.items()}
        self.flop_of = {flop["instance"]: flop for flop in self.flops}
        del self.proto_op, self.proto_fanin, self.proto_name, self.proto_clock

    @property
    def size(self):
        return len(self.op)

    def fanouts(self):
        if not hasattr(self, "_fanout"):
            fanout = [[] for _ in range(self.size)]
            for node in range(self.size):
                for source in self.fanin[self.fanin_start[node]:self.fanin_start[node + 1]]:
                    fanout[source].append(node)
            self._fanout = fanout
        return self._fanout

    def fanin_of(self, node):
        return self.fanin[self.fanin_start[node]:self.fanin_start[node + 1]]


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("chain"):
                continue
            number, domain, head, tail, length, falling, flops = line.rstrip("\n").split("\t")
            chains.append({"number": int(number), "domain": domain, "head": head, "tail": tail,
                           "length": int(length), "falling": int(falling),
                           "flops": [name.replace("\\", "") for name in flops.split()]})
            if len(chains[-1]["flops"]) != int(length):
                raise NetlistError(f"chain {number} lists {len(chains[-1]['flops'])} flops, length {length}")
    return chains


def cell_collapse_rules(cell):
    """(input pin, value, output pin, value) pairs where the input fault forces the output fault."""
    rules = []
    if len(cell.outputs) != 1 or cell.flop or cell.clock_gate or cell.outputs[0] not in cell.functions:
        return rules
    out = cell.outputs[0]
    tree = parse_function(cell.functions[out])
    pins = sorted(tree_pins(tree))
    if len(pins) > 8:
        return rules
    for pin in pins:
        others = [other for other in pins if other != pin]
        for value in (0, 1):
            results = set()
            for bits in itertools.product((0, 1), repeat=len(others)):
                values = dict(zip(others, bits))
                values[pin] = value
                results.add(evaluate(tree, values))
            if len(results) == 1:
                rules.append((pin, value, out, results.pop()))
    return rules
