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


# VOLTAGE FILES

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


# FONT

# Rows of each 5 x 7 glyph from the top, bit 4 the leftmost pixel
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x0A, 0x0A, 0x04),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x1E, 0x10, 0x10),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11),
}
PIXEL = 2
ADVANCE = 6 * PIXEL
TEXT_HEIGHT = 7 * PIXEL
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def text_width(string):
    return len(string) * ADVANCE - PIXEL


# PICTURE

def ramp(level):
    level = max(0.0, min(1.0, level))
    return int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def fill(self, x, y, width, height, colour):
        # A slice past the row end would resize the buffer and shear the picture, so stop here instead.
        if x < 0 or y < 0 or x + width > self.width or y + height > self.height:
            raise ValueError(f"{width} x {height} at ({x}, {y}) is outside the {self.width} x {self.height} picture")
        for row in range(y, y + height):
            start = 3 * (row * self.width + x)
            self.pixels[start:start + 3 * width] = bytes(colour) * width

    def frame(self, x, y, width, height):
        self.fill(x - 1, y - 1, width + 2, 1, BLACK)
        self.fill(x - 1, y + height, width + 2, 1, BLACK)
        self.fill(x - 1, y, 1, height, BLACK)
        self.fill(x + width, y, 1, height, BLACK)

    def text(self, x, y, string):
        for char in string:
            for row, bits in enumerate(GLYPHS[char]):
                for col in range(5):
                    if bits >> (4 - col) & 1:
                        self.fill(x + col * PIXEL, y + row * PIXEL, PIXEL, PIXEL, BLACK)
            x += ADVANCE

    def write_png(self, path):
        stride = 3 * self.width
        raw = bytearray()
        for row in range(self.height):
            raw.append(0)
            raw += self.pixels[row * stride:(row + 1) * stride]
        chunks = [(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)),
                  (b"IDAT", zlib.compress(bytes(raw))), (b"IEND", b"")]
        data = b"\x89PNG\r\n\x1a\n"
        for tag, body in chunks:
            data += struct.pack(">I", len(body)) + tag + body + struct.pack(">I", zlib.crc32(tag + body) & 0xFFFFFFFF)
        path.write_bytes(data)


def write_map(path, net, drops, worst_mv, size=256):
    xs = [p[0] for p in drops]
    ys = [p[1] for p in drops]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    grid = [[None] * size for _ in range(size)]
    for x, y, drop in drops:
        col = min(size - 1, int((x - x0) / max(x1 - x0, 1e-9) * size))
        row = min(size - 1, int((y1 - y) / max(y1 - y0, 1e-9) * size))
        if grid[row][col] is None or drop > grid[row][col]:
            grid[row][col] = drop
    scale_mv = max(worst_mv, 1e-6)

    # Layout
    margin = 8
    gap = 6
    bar_width = 16
    tick_length = 4
    title = f"{net} drop at {SCALE}x: worst {worst_mv:.2f} mV, limit {LIMIT_MV:.1f} mV"
    x_labels = (f"{round(x0)}", f"{round(x1)} um")
    y_labels = (f"{round(y0)}", f"{round(y1)} um")
    tick_labels = [(k / 4, f"{scale_mv * k / 4:.2f} mV") for k in range(5)]
    y_label_width = max(text_width(label) for label in y_labels)
    tick_label_width = max(text_width(label) for _, label in tick_labels)
    plot_width = y_label_width + gap + size + 2 * gap + bar_width + tick_length + gap + tick_label_width
    width = max(plot_width, text_width(title)) + 2 * margin
    height = margin + TEXT_HEIGHT + 2 * gap + size + gap + TEXT_HEIGHT + margin
    left = (width - plot_width) // 2 + y_label_width + gap
    top = margin + TEXT_HEIGHT + 2 * gap
    bar_left = left + size + 2 * gap
    canvas = Canvas(width, height)
    canvas.text((width - text_width(title)) // 2, margin, title)

    # Map
    for row, cells in enumerate(grid):
        for col, drop in enumerate(cells):
            if drop is not None:
                canvas.fill(left + col, top + row, 1, 1, ramp(drop / scale_mv))
    canvas.frame(left, top, size, size)

    # Die extent
    canvas.text(left, top + size + gap, x_labels[0])
    canvas.text(left + size - text_width(x_labels[1]), top + size + gap, x_labels[1])
    canvas.text(left - gap - text_width(y_labels[0]), top + size - TEXT_HEIGHT, y_labels[0])
    canvas.text(left - gap - text_width(y_labels[1]), top, y_labels[1])

    # Colour bar
    for row in range(size):
        canvas.fill(bar_left, top + row, bar_width, 1, ramp(1 - row / (size - 1)))
    canvas.frame(bar_left, top, bar_width, size)
    for level, label in tick_labels:
        row = top + round((1 - level) * (size - 1))
        canvas.fill(bar_left + bar_width, row, tick_length, 1, BLACK)
        canvas.text(bar_left + bar_width + tick_length + gap, row - TEXT_HEIGHT // 2, label)

    canvas.write_png(path)


# CHECK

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
        write_map(out / f"{net}_map.png", net, scaled, drop)
        print(f"{net}: {len(scaled)} points, worst drop {drop:.2f} mV at ({x:.1f}, {y:.1f}) um "
              f"at {SCALE} times the workload power, {100 * drop / 1000 / SUPPLY_V:.2f}% of {SUPPLY_V} V, "
              f"map {out / (net + '_map.png')}")

    over = [net for net, drop in worst.items() if drop > LIMIT_MV]
    if over:
        fail(f"{', '.join(over)} over {LIMIT_MV} mV")
    print("ir-report PASS")


if __name__ == "__main__":
    main()
