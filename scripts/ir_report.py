import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

SUPPLY_V = 1.2
SCALE = 1.25
LIMIT_MV = 24.0
NETS = {"VDD": "power", "VSS": "ground"}


def fail(text):
    print(f"ir-report FAIL: {text}")
    sys.exit(1)


def column(header, patterns, path):
    for pattern in patterns:
        for index, name in enumerate(header):
            if re.fullmatch(pattern, name.strip(), re.IGNORECASE):
                return index
    fail(f"{path}: no column matching {patterns} in header {header}")


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing: run the sign-off's ir check first")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"{path} holds no data")
    header = rows[0]
    x_col = column(header, [r"x(_um)?", r"x.*"], path)
    y_col = column(header, [r"y(_um)?", r"y.*"], path)
    v_col = column(header, [r"v(olt(age)?)?(_v)?", r"volt.*"], path)
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line {row}")
    return points


def drops_mv(points, kind):
    # The drop is counted from the rail's ideal level, so it is positive on both nets.
    if kind == "power":
        return [(x, y, (SUPPLY_V - v) * 1000.0) for x, y, v in points]
    return [(x, y, v * 1000.0) for x, y, v in points]


def write_map(path, drops, scale_mv, size=256):
    xs = [p[0] for p in drops]
    ys = [p[1] for p in drops]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    grid = [[None] * size for _ in range(size)]
    for x, y, drop in drops:
        col = min(size - 1, int((x - x0) / max(x1 - x0, 1e-9) * size))
        row = min(size - 1, int((y1 - y) / max(y1 - y0, 1e-9) * size))
        if grid[row][col] is None or drop > grid[row][col]:
            grid[row][col] = drop
    raw = bytearray()
    for row in grid:
        raw.append(0)
        for drop in row:
            if drop is None:
                raw += bytes((255, 255, 255))
                continue
            level = max(0.0, min(1.0, drop / scale_mv))
            raw += bytes((int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level))))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(bytes(raw))),
              (b"IEND", b"")]
    data = b"\x89PNG\r\n\x1a\n"
    for tag, body in chunks:
        data += struct.pack(">I", len(body)) + tag + body + struct.pack(">I", zlib.crc32(tag + body) & 0xFFFFFFFF)
    path.write_bytes(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/fowey/ir", help="the sign-off run's ir folder")
    parser.add_argument("--out", default="build/checks/ir")
    args = parser.parse_args()
    ir = Path(args.ir)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    worst = {}
    for net, kind in NETS.items():
        drops = drops_mv(read_voltages(ir / f"{net}.voltage.csv"), kind)
        scaled = [(x, y, d * SCALE) for x, y, d in drops]
        x, y, drop = max(scaled, key=lambda p: p[2])
        worst[net] = drop
        # Blue is no drop and red the worst drop of the net, so the map shows where the drop gathers.
        write_map(out / f"{net}_map.png", scaled, max(drop, 1e-6))
        print(f"{net}: {len(scaled)} points, worst drop {drop:.2f} mV at ({x:.1f}, {y:.1f}) um "
              f"at {SCALE} times the workload power, {100 * drop / 1000 / SUPPLY_V:.2f}% of {SUPPLY_V} V, "
              f"map {out / (net + '_map.png')}")

    over = [net for net, drop in worst.items() if drop > LIMIT_MV]
    if over:
        fail(f"{', '.join(over)} over {LIMIT_MV} mV")
    print("ir-report PASS")


if __name__ == "__main__":
    main()
