import argparse
import csv
import random
import sys
from pathlib import Path

# Groups of detected faults to inject, each sampled on its own. The test-pin groups are the faults that a
# capture-only program would miss: the scan path and scan enables, and the asynchronous resets.
GROUPS = [
    ("chain", lambda row, trees: row["part"] == "chain"),
    ("chain scan pins", lambda row, trees: row["part"] == "chain" and row["pin"] in ("SCD", "SCE")),
    ("chain scan_en tree", lambda row, trees: row["part"] == "chain" and row["instance"] in trees["scan_en"]),
    ("capture", lambda row, trees: row["part"] == "capture"),
    ("reset", lambda row, trees: row["part"] == "reset"),
    ("reset RESET_B", lambda row, trees: row["part"] == "reset" and row["pin"] == "RESET_B"),
    ("reset rst_n tree", lambda row, trees: row["part"] == "reset" and row["instance"] in trees["rst_n"]),
]


def main():
    parser = argparse.ArgumentParser(description="seeded samples of detected faults for injection")
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--trees", type=Path, required=True)
    parser.add_argument("--size", type=int, default=12, help="faults per group")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.faults, args.trees):
        if not path.is_file():
            sys.exit(f"sample FAIL: missing {path}")

    trees = {"rst_n": set(), "scan_en": set(), "test_mode": set()}
    with open(args.trees) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            trees.setdefault(row["tree"], set()).add(row["instance"])
    with open(args.faults) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    if not rows or "part" not in fields:
        sys.exit(f"sample FAIL: {args.faults} holds no fault rows")

    generator = random.Random(args.seed)
    chosen = []
    taken = set()
    for group, wanted in GROUPS:
        members = [row for row in rows if wanted(row, trees) and row["fault"] not in taken]
        if not members:
            sys.exit(f"sample FAIL: group '{group}' is empty")
        pick = generator.sample(members, min(args.size, len(members)))
        for row in pick:
            taken.add(row["fault"])
            chosen.append(dict(row, group=group))
        print(f"{group}: {len(pick)} of {len(members)}")
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields + ["group"], delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(chosen)
    print(f"{len(chosen)} faults written to {args.out}")


if __name__ == "__main__":
    main()
