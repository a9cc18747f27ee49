#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import scan_shift  # noqa: E402

LIBERTY = [("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
           ("sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "integer", "initial", "endmodule"}
FLOATING = "1'bz"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class InjectError(Exception):
    pass


def pin_directions():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise InjectError("PDK_ROOT is not set")
    cells = {}
    for parts in LIBERTY:
        path = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
        if not path.exists():
            raise InjectError(f"missing kit file {path}")
        for name, group in scan_shift.read_liberty(path).items():
            cells[name] = {child["args"]: child["attributes"].get("direction")
                           for child in group["children"] if child["kind"] in ("pin", "bus")}
    return cells


def read_faults(path, selection):
    if not path.exists():
        raise InjectError(f"missing fault list {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if not {"instance", "pin", "value"} <= set(header):
        raise InjectError(f"{path}: the header needs instance, pin and value columns")
    faults = {}
    for index, line in enumerate(lines[1:]):
        if selection is not None and index not in selection:
            continue
        fields = dict(zip(header, line.split("\t")))
        if len(line.split("\t")) != len(header) or fields["value"] not in ("0", "1"):
            raise InjectError(f"{path}:{index + 2}: unparsed fault line {line!r}")
        faults[index] = fields
    missing = sorted(set(selection or []) - set(faults))
    if missing:
        raise InjectError(f"fault {missing[0]} is past the end of {path}")
    return faults


# NETLIST TEXT
def skip_name(text, position):
    """End of the identifier or escaped identifier at position."""
    if text[position] == "\\":
        while position < len(text) and not text[position].isspace():
            position += 1
        return position
    match = re.compile(r"[\w$']+").match(text, position)
    return match.end() if match else position + 1


def closing(text, position):
    """Index of the parenthesis that closes the one at position, stepping over escaped names."""
    depth = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = skip_name(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise InjectError("unbalanced parentheses in the netlist")


def connections(text, start, end):
    """Pin to (start, end) of its connection expression, for the list between start and end."""
    found = {}
    position = start
    while True:
        match = re.compile(r"\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            break
        stop = closing(text, match.end() - 1)
        found[match.group(1)] = (match.end(), stop)
        position = stop + 1
        comma = re.compile(r"\s*,").match(text, position)
        if comma:
            position = comma.end()
    if text[position:end].strip():
        raise InjectError(f"unparsed connection list near {text[position:position + 60]!r}")
    return found


def condition(faults):
    return "".join(f"(fault_select == {index}) ? 1'b{value} : " for index, value in faults)


def inject(text, faults, cells):
    modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*", text))
    if not modules:
        raise InjectError("no module in the netlist")
    header_end = modules[-1].end()
    if text[header_end] == "(":
        header_end = closing(text, header_end)
    header_end = text.index(";", header_end)
    body_end = text.index("endmodule", header_end)

    instances = {}
    for match in INSTANCE.finditer(text, header_end, body_end):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
        instances[name] = (match.group(1), match.end() - 1)

    # FAULTS BY PIN
    by_pin = {}
    for index, fault in sorted(faults.items()):
        if fault["instance"] not in instances:
            raise InjectError(f"fault {index}: no instance {fault['instance']}")
        cell, _ = instances[fault["instance"]]
        if cell not in cells:
            raise InjectError(f"fault {index}: {cell} is not a standard cell or pad")
        direction = cells[cell].get(fault["pin"])
        if direction not in ("input", "output"):
            raise InjectError(f"fault {index}: {cell} has no input or output pin {fault['pin']}")
        by_pin.setdefault((fault["instance"], fault["pin"]), []).append((index, fault["value"]))

    edits = []
    wires = []
    assigns = []
    for (instance, pin), pin_faults in by_pin.items():
        cell, open_at = instances[instance]
        close_at = closing(text, open_at)
        pins = connections(text, open_at + 1, close_at)
        net = text[pins[pin][0]:pins[pin][1]].strip() if pin in pins else ""
        if net.startswith("{"):
            raise InjectError(f"{instance}.{pin}: bus connection")
        if cells[cell][pin] == "input":
            replacement = f"{condition(pin_faults)}{net or FLOATING} "
        else:
            wire = f"fault_net_{pin_faults[0][0]}"
            wires.append(f"  wire {wire};")
            if net:
                assigns.append(f"  assign {net} = {condition(pin_faults)}{wire};")
            replacement = wire
        if pin in pins:
            edits.append((pins[pin][0], pins[pin][1], replacement))
        else:
            separator = ", " if pins else ""
            edits.append((close_at, close_at, f"{separator}.{pin}({replacement})"))

    # REWRITE
    declarations = ["", "  integer fault_select;",
                    "  initial begin",
                    "    if (!$value$plusargs(\"fault=%d\", fault_select))",
                    "      fault_select = -1;",
                    "  end"] + wires
    edits.append((header_end + 1, header_end + 1, "\n".join(declarations) + "\n"))
    edits.append((body_end, body_end, "\n".join(assigns) + ("\n" if assigns else "")))
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0]):
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(by_pin)


def main():
    parser = argparse.ArgumentParser(description="netlist with stuck-at faults switched on by +fault=K")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--select", type=int, nargs="+", metavar="K", help="inject only these faults")
    args = parser.parse_args()
    try:
        if not args.netlist.exists():
            raise InjectError(f"missing netlist {args.netlist}")
        faults = read_faults(args.faults, set(args.select) if args.select else None)
        text, pins = inject(args.netlist.read_text(), faults, pin_directions())
    except InjectError as error:
        print(f"inject FAIL: {error}")
        sys.exit(1)
    args.out.write_text(text)
    print(f"inject: {len(faults)} faults on {pins} pins written to {args.out}")


if __name__ == "__main__":
    main()
