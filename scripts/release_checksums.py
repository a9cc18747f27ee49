"""Checksums of a release's final netlist and layout, written once from a build and compared with later builds.

    python3 scripts/release_checksums.py --build build/fowey --write runs/release_1_1.sha256
    python3 scripts/release_checksums.py --build build/fowey --check runs/release_1_1.sha256

The netlist (final.v) and the layout database as DEF (final.def) are hashed as they are. The GDS carries the time
it was written in every library and structure header (BGNLIB and BGNSTR), so those dates are set to zero before
hashing; every other byte counts. --check fails on a missing file, a missing or extra entry, or any difference.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

FILES = ("final.v", "final.def", "final.gds")
BGNLIB, BGNSTR = 0x0102, 0x0502


def fail(text):
    print(f"release-checksums FAIL: {text}")
    sys.exit(1)


def gds_digest(path):
    data = bytearray(path.read_bytes())
    at = 0
    dated = 0
    while at < len(data):
        if at + 4 > len(data):
            fail(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {at} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path}: date record of {length} bytes at byte {at}")
            data[at + 4:at + 28] = bytes(24)
            dated += 1
        at += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    if not dated:
        fail(f"{path}: no library or structure header")
    return hashlib.sha256(bytes(data[:at])).hexdigest()


def digests(build):
    result = {}
    for name in FILES:
        path = build / name
        if not path.is_file():
            fail(f"no {path}")
        if name.endswith(".gds"):
            result[name] = gds_digest(path)
        else:
            result[name] = hashlib.sha256(path.read_bytes()).hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", type=Path)
    group.add_argument("--check", type=Path)
    args = parser.parse_args()
    found = digests(args.build)
    if args.write:
        lines = [f"{found[name]}  {name}" for name in FILES]
        header = ("# SHA-256 of the final netlist, the final DEF and the final GDS with its header dates set to zero,"
                  " written by scripts/release_checksums.py\n")
        args.write.write_text(header + "\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"release-checksums: written to {args.write}")
        return
    if not args.check.is_file():
        fail(f"no {args.check}")
    expected = {}
    for line in args.check.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2 or parts[1] not in FILES:
            fail(f"{args.check}: line does not parse: {line}")
        expected[parts[1]] = parts[0]
    if sorted(expected) != sorted(FILES):
        fail(f"{args.check} lists {sorted(expected)}, expected {sorted(FILES)}")
    differ = [name for name in FILES if expected[name] != found[name]]
    for name in FILES:
        print(f"{'same' if name not in differ else 'DIFFERS'}  {name}  {found[name]}")
    if differ:
        fail(f"{', '.join(differ)} of {args.build} differ from {args.check}")
    print("release-checksums PASS")


main()
