import re

import numpy as np

from model import (CAPTURE_CORE, CAPTURE_KIND, CAPTURE_LINK, CAPTURE_SPI, CLOCK_PORTS, RELAXED, RESET, SHIFT,
                   NetlistError)

X = 2
CHAIN_SEQUENCE = (0, 0, 1, 1)
KIND_BITS = {kind: 1 << kind for kind in range(6)}


class Frames:
    """Inputs, fixed values and observation points of every pattern kind."""

    def __init__(self, model):
        if model.chains is None:
            raise NetlistError("the frame model needs the scan chain list")
        self.model = model
        self.input_nodes = np.array(sorted(set(model.inputs.values()) | {flop["state"] for flop in model.flops}),
                                    dtype=np.int32)
        self.index = {int(node): position for position, node in enumerate(self.input_nodes)}
        self.port_index = {port: self.index[node] for port, node in model.inputs.items()}
        for port in CLOCK_PORTS + ["rst_n", "test_mode", "scan_en", "spi_cs_n"]:
            if port not in self.port_index:
                raise NetlistError(f"no input port {port}")
        self._chains()
        self._fixed()
        self._observe()

    # SCAN CHAINS
    # A falling-edge flop leads its chain and the first rising-edge flop takes its value in the same shift cycle,
    # so after any load the two hold the same value and share one chain position.
    def _chains(self):
        model = self.model
        self.links = []
        self.positions = {}
        self.chain_of = {}
        seen = set()
        for chain in model.chains:
            position = -1
            previous_edge = None
            previous = None
            chain["positions"] = []
            for name in chain["flops"]:
                flop = model.flop_of.get(name)
                if flop is None:
                    raise NetlistError(f"chain {chain['number']}: flop {name} is not in the netlist")
                if name in seen:
                    raise NetlistError(f"flop {name} is on two chains")
                seen.add(name)
                if flop["clock"] != chain["domain"]:
                    raise NetlistError(f"chain {chain['number']} on {chain['domain']} holds {name} on {flop['clock']}")
                if previous_edge == "fall" and flop["edge"] == "rise":
                    self.links.append((self.index[flop["state"]], self.index[previous["state"]]))
                else:
                    position += 1
                if previous_edge == "rise" and flop["edge"] == "fall":
                    raise NetlistError(f"chain {chain['number']}: falling-edge flop {name} after a rising one")
                self.positions[name] = position
                self.chain_of[name] = chain["number"]
                chain["positions"].append(position)
                previous_edge = flop["edge"]
                previous = flop
            chain["depth"] = position + 1
            match = re.fullmatch(r"link(\d)_rx_data\[(\d)\]", chain["head"])
            if not match or chain["tail"] != chain["head"].replace("_rx_", "_tx_"):
                raise NetlistError(f"chain {chain['number']} runs from {chain['head']} to {chain['tail']}")
        unchained = [flop["instance"] for flop in model.flops if flop["instance"] not in seen]
        self.unchained = unchained
        self.scan_in_ports = {chain["head"] for chain in model.chains}
        self.scan_out_ports = {chain["tail"] for chain in model.chains}
        self.depth = max(chain["depth"] for chain in model.chains)

    # FIXED INPUTS
    # Every kind holds test_mode at 1. Shift and capture hold rst_n high; the reset kind pulses it with the clocks
    # at rest. A capture pulses one clock pad.
    def _fixed(self):
        count = len(self.input_nodes)
        self.fixed = {}
        for kind in range(6):
            values = np.full(count, -1, dtype=np.int16)
            values[self.port_index["test_mode"]] = 1
            if kind == SHIFT:
                values[self.port_index["scan_en"]] = 1
                values[self.port_index["rst_n"]] = 1
                for port in CLOCK_PORTS:
                    values[self.port_index[port]] = 1
            elif kind in (CAPTURE_CORE, CAPTURE_LINK, CAPTURE_SPI):
                values[self.port_index["scan_en"]] = 0
                values[self.port_index["rst_n"]] = 1
                for port in CLOCK_PORTS:
                    values[self.port_index[port]] = int(CAPTURE_KIND[port] == kind)
            elif kind == RESET:
                values[self.port_index["scan_en"]] = 0
                values[self.port_index["rst_n"]] = 0
                for port in CLOCK_PORTS:
                    values[self.port_index[port]] = 0
            self.fixed[kind] = values
        for name in self.unchained:
            state = self.index[self.model.flop_of[name]["state"]]
            for kind in range(6):
                if kind != RELAXED:
                    self.fixed[kind][state] = X

    # OBSERVATION POINTS
    def _observe(self):
        model = self.model
        nodes = []
        kinds = []
        self.observe_names = []
        capture_all = (1 << SHIFT) | (1 << CAPTURE_CORE) | (1 << CAPTURE_LINK) | (1 << CAPTURE_SPI) | (1 << RESET) \
            | (1 << RELAXED)
        falling_fed = self.falling_fed()
        for flop in model.flops:
            mask = capture_all
            name = flop["instance"]
            if name in self.unchained:
                mask = 1 << RELAXED
            elif flop["edge"] == "fall":
                # its captured value is overwritten by the first unload edge before anything reads it
                mask = (1 << SHIFT) | (1 << RELAXED)
            elif name in falling_fed:
                mask &= ~(1 << CAPTURE_SPI)
            nodes.append(flop["capture"])
            kinds.append(mask)
            self.observe_names.append(("flop", name))
        capture_kinds = (1 << CAPTURE_CORE) | (1 << CAPTURE_LINK) | (1 << CAPTURE_SPI) | (1 << RELAXED)
        for port, node in sorted(model.outputs.items()):
            mask = capture_kinds | ((1 << SHIFT) if port in self.scan_out_ports else 0)
            nodes.append(node)
            kinds.append(mask)
            self.observe_names.append(("port", port))
        for instance, pin, node, port in model.sram_pins:
            nodes.append(node)
            kinds.append(1 << RELAXED)
            self.observe_names.append(("sram", f"{instance}/{pin}"))
        # A redundancy proof sees every flop and clock gate input itself, not only what the flop captures, so it
        # never leans on a clock gate or a reset to hide a difference.
        for node in model.sequential_pins:
            nodes.append(node)
            kinds.append(1 << RELAXED)
            self.observe_names.append(("pin", model.name[node]))
        self.observe_nodes = np.array(nodes, dtype=np.int32)
        self.observe_kinds = np.array(kinds, dtype=np.uint32)

    def falling_fed(self):
        """Rising-edge flops whose data cone holds a falling-edge flop's output."""
        model = self.model
        fanout = model.fanouts()
        capture_of = {flop["capture"]: flop["instance"] for flop in model.flops}
        found = set()
        for flop in model.flops:
            if flop["edge"] != "fall":
                continue
            stack = [flop["state"]]
            seen = set(stack)
            while stack:
                node = stack.pop()
                if node in capture_of and capture_of[node] != flop["instance"]:
                    found.add(capture_of[node])
                for sink in fanout[node]:
                    if sink not in seen:
                        seen.add(sink)
                        stack.append(sink)
        return {name for name in found if model.flop_of[name]["edge"] == "rise"}

    # PATTERNS
    def complete(self, values, kinds):
        """Fixed inputs and linked chain positions put into an n x inputs array."""
        values = np.array(values, dtype=np.uint8, copy=True)
        for kind in np.unique(kinds):
            rows = np.nonzero(kinds == kind)[0]
            fixed = self.fixed[int(kind)]
            columns = np.nonzero(fixed >= 0)[0]
            values[np.ix_(rows, columns)] = fixed[columns].astype(np.uint8)
        constrained = kinds != RELAXED
        for dependent, source in self.links:
            values[constrained, dependent] = values[constrained, source]
        return values

    def random(self, generator, kinds):
        values = generator.integers(0, 2, size=(len(kinds), len(self.input_nodes)), dtype=np.uint8)
        return self.complete(values, kinds)

    def chain_test(self, seed):
        """Two loads for every chain in shift order: a marker with the chain number and 0011 repeated, then
        random bits, which vary the neighbours of every cell more than 0011 alone."""
        generator = np.random.default_rng(seed)
        loads = []
        for chain in sorted(self.model.chains, key=lambda chain: chain["number"]):
            marker = "0111" + format(chain["number"], "08b") + "1110"
            first = (marker + "0011" * chain["depth"])[:chain["depth"]]
            second = "".join(str(bit) for bit in generator.integers(0, 2, size=chain["depth"]))
            loads.append((chain, first, second))
        return loads

    def shift_frames(self, seed):
        """Every shift cycle of the chain test once all chains are full."""
        model = self.model
        loads = self.chain_test(seed)
        depth = self.depth
        streams = []
        for chain, first, second in loads:
            pad = "0" * (depth - chain["depth"])
            streams.append((chain, [int(bit) for bit in pad + first + pad + second]))
        cycles = range(depth - 1, 2 * depth - 1)
        values = np.zeros((len(cycles), len(self.input_nodes)), dtype=np.uint8)
        values[:, self.port_index["spi_cs_n"]] = 1
        for row, cycle in enumerate(cycles):
            for chain, stream in streams:
                values[row, self.port_index[chain["head"]]] = stream[cycle + 1]
                for name, position in zip(chain["flops"], chain["positions"]):
                    values[row, self.index[model.flop_of[name]["state"]]] = stream[cycle - position]
        kinds = np.full(len(cycles), SHIFT, dtype=np.int32)
        return self.complete(values, kinds), kinds
