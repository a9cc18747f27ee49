"""Power of a sign-off run by group of instances, from its per-instance file (power/instances.tsv).

    python3 scripts/power_groups.py build/signoff/fowey/power/instances.tsv [--report build/signoff/fowey/report.json]

Groups follow the flow's instance names and the cells' names: pads, SRAMs, flops, the clock tree's trunk, leaf and
delay cells, clock gates, fanout tree and repair buffers, hold and setup cells, scan cells, ties and diodes, and the
other logic. With --report the sign-off figures are printed beside the sums. Fails on a file that it cannot read.
"""

import argparse
import csv
import json
import re
import sys
from collections import OrderedDict

GROUPS = [
    ("pads", lambda name, cell: cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("clock trunk", lambda name, cell: name.startswith("clock_trunk_")),
    ("clock leaf buffers", lambda name, cell: name.startswith("clock_leaf_")),
    ("clock delay cells", lambda name, cell: name.startswith("clock_delay_")),
    ("clock gates", lambda name, cell: "gcp" in cell),
    ("fanout tree buffers", lambda name, cell: name.startswith("fanout_tree_")),
    ("repair_design buffers", lambda name, cell: re.match(r"(place|wire|fanout|load_slew|max_cap)\d+$", name)),
    ("setup buffers and clones", lambda name, cell: re.match(r"(rebuffer|split|clone)\d+$", name)),
    ("port buffers", lambda name, cell: re.match(r"(input|output)\d+$", name)),
    ("scan cells", lambda name, cell: name.startswith("scan_")),
    ("hold and delay cells", lambda name, cell: name.startswith("hold") or cell.startswith("sg13g2_dlygate")),
    ("flops and latches", lambda name, cell: re.match(r"sg13g2_(s?df|dll|dlh)", cell) is not None),
    ("ties and diodes", lambda name, cell: cell.startswith(("sg13g2_tie", "sg13g2_antenna"))),
    ("fill", lambda name, cell: cell.startswith(("sg13g2_fill", "sg13g2_decap"))),
    ("other logic", lambda name, cell: True),
]


def fail(text):
    print(f"power-groups FAIL: {text}")
    sys.exit(1)


def column(header, *names):
    for name in names:
        for index, title in enumerate(header):
            if title.strip().lower() == name:
                return index
    fail(f"no column {' or '.join(names)} in the header {header}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        rows = list(csv.reader(open(args.instances), delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if len(rows) < 2:
        fail(f"{args.instances} has no rows")
    header = rows[0]
    name_at = column(header, "instance")
    cell_at = column(header, "cell")
    total_at = column(header, "total_w")
    sums = OrderedDict((group, [0, 0.0]) for group, _ in GROUPS)
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            name, cell, total = row[name_at], row[cell_at], float(row[total_at])
        except (IndexError, ValueError):
            fail(f"line {number} of {args.instances} does not parse: {row}")
        name = name.replace("\\", "")
        for group, test in GROUPS:
            if test(name, cell):
                sums[group][0] += 1
                sums[group][1] += total
                break
    scale = 1000.0  # the file is in watts
    everything = sum(s[1] for s in sums.values()) * scale
    core = everything - sums["pads"][1] * scale
    print(f"{'group':28s} {'cells':>7s} {'mW':>8s}")
    for group, (count, power) in sums.items():
        print(f"{group:28s} {count:7d} {power * scale:8.3f}")
    print(f"{'all':28s} {sum(s[0] for s in sums.values()):7d} {everything:8.3f}")
    print(f"{'without pads':28s} {'':7s} {core:8.3f}")
    if args.report:
        figures = json.load(open(args.report)).get("figures", {})
        for key in ("power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "leakage_power_mw"):
            if key not in figures:
                fail(f"no figure {key} in {args.report}")
            print(f"sign-off {key} {figures[key]}")
        print(f"sign-off power_mw less pad_power_mw {figures['power_mw'] - figures['pad_power_mw']:.3f}")


main()
