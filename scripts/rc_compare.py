import argparse
import csv
import sys

BINS = [0, 20, 50, 100, 200, 400, 800, 1600, float("inf")]


def load(path):
    try:
        with open(path, newline="") as handle:
            return {row["net"]: row for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        sys.exit(f"rc-compare FAIL: {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--extracted", required=True)
parser.add_argument("--lengths", required=True)
parser.add_argument("estimates", nargs="+", help="LABEL=CSV")
arguments = parser.parse_args()

extracted = load(arguments.extracted)
lengths = load(arguments.lengths)
estimates = {}
for item in arguments.estimates:
    label, path = item.split("=", 1)
    estimates[label] = load(path)

# Nets present everywhere, by routed length, extracted capacitance over each estimate
nets = [name for name, row in extracted.items()
        if name in lengths and float(lengths[name]["length_um"]) > 0 and float(row["wire_pf"]) > 0
        and all(name in table for table in estimates.values())]
if not nets:
    sys.exit("rc-compare FAIL: no net in common")
for net_type in ("SIGNAL", "CLOCK"):
    selected = [name for name in nets if extracted[name].get("type", "SIGNAL") == net_type]
    if not selected:
        continue
    print(f"{net_type.lower()} nets, extracted wire capacitance over the estimate")
    print("routed length um   nets  " + "  ".join(f"{label:>14}" for label in estimates))
    for low, high in zip(BINS, BINS[1:]):
        group = [name for name in selected if low <= float(lengths[name]["length_um"]) < high]
        if not group:
            continue
        total = sum(float(extracted[name]["wire_pf"]) for name in group)
        ratios = [total / sum(float(table[name]["wire_pf"]) for name in group) for table in estimates.values()]
        span = f"{low:.0f} to {high:.0f}" if high != float("inf") else f"over {low:.0f}"
        print(f"{span:<16} {len(group):6d}  " + "  ".join(f"{ratio:14.2f}" for ratio in ratios))
    print()
