import numpy as np

from model import (AND, BUF, CONST0, CONST1, CONSTX, INPUT, NAND, NOR, NOT, OR, XNOR, XOR, cell_collapse_rules)

X = 2


class FaultList:
    """Stuck-at faults on cell pins, collapsed by equivalence."""

    def __init__(self, model):
        self.model = model
        nodes = []
        values = []
        self.site = []
        self.in_universe = []
        for index, (instance, pin, node, side) in enumerate(model.sites):
            for value in (0, 1):
                nodes.append(node)
                values.append(value)
                self.site.append((instance, pin, side))
                self.in_universe.append(True)
        # SRAM inputs are not in the universe; their faults only carry the credit rules through collapsing
        for instance, pin, node, port in model.sram_pins:
            for value in (0, 1):
                nodes.append(node)
                values.append(value)
                self.site.append((instance, pin, "sram " + port))
                self.in_universe.append(False)
        self.node = np.array(nodes, dtype=np.int32)
        self.value = np.array(values, dtype=np.uint8)
        self.in_universe = np.array(self.in_universe, dtype=bool)
        self.by_node = {}
        for fault, (node, value) in enumerate(zip(nodes, values)):
            self.by_node[(node, value)] = fault
        self._collapse()

    def __len__(self):
        return len(self.node)

    def name(self, fault):
        instance, pin, side = self.site[fault]
        return f"{instance}/{pin} sa{self.value[fault]}"

    # EQUIVALENCE
    def _collapse(self):
        model = self.model
        parent = list(range(len(self.node)))

        def find(fault):
            while parent[fault] != fault:
                parent[fault] = parent[parent[fault]]
                fault = parent[fault]
            return fault

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        fanout = model.fanouts()

        # a clock node never pulses with either fault
        for node in np.nonzero(model.is_clock)[0]:
            if (node, 0) in self.by_node and (node, 1) in self.by_node:
                union(self.by_node[(node, 0)], self.by_node[(node, 1)])

        # a fanout-free net: the driver pin and the one load pin
        site_of_node = {}
        for instance, pin, node, side in model.sites:
            site_of_node[node] = (instance, pin, side)
        sram_nodes = {node for _, _, node, _ in model.sram_pins}
        for instance, pin, node, side in model.sites:
            if side != "out":
                continue
            net = [sink for sink in fanout[node]]
            if len(net) != 1 or model.op[net[0]] != BUF:
                continue
            loads = fanout[net[0]]
            if len(loads) != 1:
                continue
            load = loads[0]
            if load in site_of_node or load in sram_nodes:
                for value in (0, 1):
                    if (load, value) in self.by_node:
                        union(self.by_node[(node, value)], self.by_node[(load, value)])

        # a pin value that forces the cell output
        rules = {}
        sites_by_instance = {}
        for instance, pin, node, side in model.sites:
            sites_by_instance.setdefault(instance, {})[pin] = node
        masters = {name: master for master, name, _ in model.netlist["instances"]}
        for instance, pins in sites_by_instance.items():
            master = masters[instance]
            cell = model.cells.get(master)
            if cell is None:
                continue
            if master not in rules:
                rules[master] = cell_collapse_rules(cell)
            for pin, value, out, result in rules[master]:
                if pin in pins and out in pins:
                    if model.is_clock[pins[out]] != model.is_clock[pins[pin]]:
                        continue
                    union(self.by_node[(pins[pin], value)], self.by_node[(pins[out], result)])

        self.representative = np.array([find(fault) for fault in range(len(self.node))], dtype=np.int32)
        self.classes = np.unique(self.representative)

    # CONSTANTS UNDER TEST MODE
    def constants(self, frames, kind=None):
        """Node values with test_mode = 1, or a kind's fixed inputs, and every other input unknown."""
        model = self.model
        value = np.full(model.size, X, dtype=np.uint8)
        value[frames.input_nodes[frames.port_index["test_mode"]]] = 1
        if kind is not None:
            fixed = frames.fixed[kind]
            known = fixed >= 0
            value[frames.input_nodes[known]] = fixed[known]
        op = model.op
        start = model.fanin_start
        fanin = model.fanin
        for node in range(model.size):
            code = op[node]
            if code == INPUT or code == CONSTX:
                continue
            if code == CONST0:
                value[node] = 0
                continue
            if code == CONST1:
                value[node] = 1
                continue
            inputs = value[fanin[start[node]:start[node + 1]]]
            if code in (BUF, NOT):
                result = inputs[0]
            elif code in (AND, NAND):
                result = 0 if (inputs == 0).any() else (1 if (inputs == 1).all() else X)
            elif code in (OR, NOR):
                result = 1 if (inputs == 1).any() else (0 if (inputs == 0).all() else X)
            else:
                result = X if (inputs == X).any() else int(inputs.sum() % 2)
            if result != X and code in (NOT, NAND, NOR, XNOR):
                result = 1 - result
            value[node] = result
        return value

    def observability(self, constants, observe_nodes):
        """Nodes with a structural path to an observation point, and with one that no constant blocks."""
        model = self.model
        reach = np.zeros(model.size, dtype=bool)
        open_path = np.zeros(model.size, dtype=bool)
        reach[observe_nodes] = True
        open_path[observe_nodes] = True
        fanout = model.fanouts()
        op = model.op
        for node in range(model.size - 1, -1, -1):
            for sink in fanout[node]:
                if reach[sink]:
                    reach[node] = True
                if open_path[sink] and not self._blocked(sink, node, constants):
                    open_path[node] = True
        return reach, open_path

    def _blocked(self, gate, source, constants):
        code = self.model.op[gate]
        if code in (AND, NAND):
            controlling = 0
        elif code in (OR, NOR):
            controlling = 1
        else:
            return False
        seen_source = False
        for node in self.model.fanin_of(gate):
            if node == source and not seen_source:
                seen_source = True
                continue
            if constants[node] == controlling:
                return True
        return False
