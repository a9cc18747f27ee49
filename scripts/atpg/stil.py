import numpy as np

from frames import X
from model import CAPTURE_CORE, CAPTURE_LINK, CAPTURE_SPI, CLOCK_PORTS, RESET

PROCEDURE = {CAPTURE_CORE: "capture_core_clk", CAPTURE_LINK: "capture_link_clk", CAPTURE_SPI: "capture_spi_sclk",
             RESET: "reset_pulse"}
ANNOTATION = {CAPTURE_CORE: "capture core_clk", CAPTURE_LINK: "capture link_clk",
              CAPTURE_SPI: "capture spi_sclk", RESET: "reset"}


def expected(bit):
    return "X" if bit == X else ("H" if bit == 1 else "L")


def write_patterns(generator, path):
    model = generator.model
    frames = generator.frames
    kinds = generator.final_kinds
    values = generator.final_values
    inputs = sorted(model.inputs)
    outputs = sorted(model.outputs)
    observed = generator.simulator.good(values, kinds) if len(kinds) else np.zeros((0, 0), dtype=np.uint8)
    observe_index = {("flop", name): index for index, (kind, name) in enumerate(frames.observe_names)
                     if kind == "flop"}
    port_observe = {name: index for index, (kind, name) in enumerate(frames.observe_names) if kind == "port"}

    # the flop read at each chain position: the last of the flops sharing it
    layout = []
    for chain in sorted(model.chains, key=lambda chain: chain["number"]):
        load = [None] * chain["depth"]
        read = [None] * chain["depth"]
        for name, position in zip(chain["flops"], chain["positions"]):
            load[position] = frames.index[model.flop_of[name]["state"]]
            read[position] = observe_index[("flop", name)]
        layout.append((chain, load, read))

    def load_strings(row):
        return {chain["number"]: "".join(str(int(values[row, load[position]]))
                                         for position in range(chain["depth"] - 1, -1, -1))
                for chain, load, read in layout}

    def unload_strings(row):
        kind = int(kinds[row])
        strings = {}
        for chain, load, read in layout:
            text = []
            for position in range(chain["depth"] - 1, -1, -1):
                point = read[position]
                bit = observed[row, point] if frames.observe_kinds[point] >> kind & 1 else X
                text.append(expected(bit))
            strings[chain["number"]] = "".join(text)
        return strings

    def pin_string(row):
        kind = int(kinds[row])
        bits = []
        for port in inputs:
            if port in CLOCK_PORTS:
                bits.append("1")
            else:
                bits.append(str(int(values[row, frames.port_index[port]])))
        return "".join(bits)

    def strobe_string(row):
        kind = int(kinds[row])
        text = []
        for port in outputs:
            point = port_observe[port]
            bit = observed[row, point] if frames.observe_kinds[point] >> kind & 1 else X
            text.append(expected(bit))
        return "".join(text)

    def call(loads, unloads):
        parts = [f'"{number}" = {text};' for number, text in sorted(loads.items())]
        if unloads:
            parts += [f'"so{number}" = {text};' for number, text in sorted(unloads.items())]
        return 'Call "load_unload" { ' + " ".join(parts) + " }"

    lines = ["STIL 1.0;",
             f'Header {{ Title "Fowey-MCR stuck-at patterns"; Source "{generator.args.netlist}"; }}',
             "Signals { " + " ".join(f'"{port}" In;' for port in inputs) + " "
             + " ".join(f'"{port}" Out;' for port in outputs) + " }",
             "SignalGroups { \"_pi\" = '" + " + ".join(f'"{port}"' for port in inputs) + "'; \"_po\" = '"
             + " + ".join(f'"{port}"' for port in outputs) + "'; }",
             "ScanStructures {"]
    for chain in sorted(model.chains, key=lambda chain: chain["number"]):
        cells = " ".join(f'"{name}"' for name in chain["flops"])
        lines.append(f'ScanChain "{chain["number"]}" {{ ScanLength {chain["depth"]}; ScanIn "{chain["head"]}"; '
                     f'ScanOut "{chain["tail"]}"; ScanCells {cells} ; }}')
    lines += ["}", 'Pattern "fowey" {']

    # chain test
    loads = frames.chain_test(generator.args.seed)
    first = {chain["number"]: one for chain, one, _ in loads}
    second = {chain["number"]: two for chain, _, two in loads}
    as_expected = lambda strings: {number: text.replace("0", "L").replace("1", "H")
                                   for number, text in strings.items()}
    lines.append("Ann {* pattern 0 chain_test *}")
    lines.append(call(first, None))
    lines.append(call(second, as_expected(first)))
    previous = as_expected(second)

    for row in range(len(kinds)):
        kind = int(kinds[row])
        lines.append(f"Ann {{* pattern {row + 1} {ANNOTATION[kind]} *}}")
        lines.append(call(load_strings(row), previous))
        if kind == RESET:
            lines.append(f'Call "{PROCEDURE[kind]}" {{ "_pi" = {pin_string(row)}; }}')
        else:
            lines.append(f'Call "{PROCEDURE[kind]}" {{ "_pi" = {pin_string(row)}; "_po" = {strobe_string(row)}; }}')
        previous = unload_strings(row)
    zeros = {chain["number"]: "0" * chain["depth"] for chain in model.chains}
    lines.append("Ann {* unload *}")
    lines.append(call(zeros, previous))
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")
