#!/usr/bin/env python3
"""Static drop map of one supply net, from a voltage file, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

# 5 x 7 glyphs, one string of five columns a row
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00010 00010 00100 01000 01000 10000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (200, 200, 200)
OVER = (255, 0, 255)


def find_column(header, path, *names):
    """Index of the first column whose name, letters and digits only, is in names."""
    for index, name in enumerate(header):
        if "".join(c for c in name.lower() if c.isalnum()) in names:
            return index
    sys.exit(f"{path}: no column {names[0]} in {header}")


def read_nodes(path):
    """(x, y, volts) of every node in the file, found by column name."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        x_col = find_column(header, path, "x", "xum", "xlocation", "xlocationum")
        y_col = find_column(header, path, "y", "yum", "ylocation", "ylocationum")
        v_col = find_column(header, path, "voltage", "v", "volts", "voltagev")
        nodes = []
        for row in reader:
            if row:
                nodes.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
    if not nodes:
        sys.exit(f"{path}: no nodes")
    return nodes


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1 of the limit."""
    stops = [(0.0, (40, 40, 160)), (0.35, (0, 170, 200)), (0.6, (60, 200, 60)),
             (0.8, (250, 220, 0)), (1.0, (220, 30, 20))]
    if fraction >= 1.0:
        return stops[-1][1]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (max(fraction, 0.0) - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            row = self.pixels[y]
            for x in range(max(x0, 0), min(x1, self.width)):
                row[x] = rgb

    def text(self, x, y, string, scale=2):
        for char in string.upper():
            glyph = FONT.get(char, FONT[" "]).split()
            for gy, line in enumerate(glyph):
                for gx, bit in enumerate(line):
                    if bit == "1":
                        self.box(x + gx * scale, y + gy * scale,
                                 x + (gx + 1) * scale, y + (gy + 1) * scale, BLACK)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb)
                       for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(
                ">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height,
                                                 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--nominal", type=float, required=True,
                        help="the net's voltage at its sources, in V")
    parser.add_argument("--limit-pct", type=float, default=2.4,
                        help="drop at the top of the colour scale, in %% of the supply")
    parser.add_argument("--supply", type=float, default=None,
                        help="supply that percentages refer to (default: nominal)")
    parser.add_argument("--title", default="")
    parser.add_argument("--um-per-pixel", type=float, default=0.25)
    parser.add_argument("--fill-um", type=float, default=3.0,
                        help="farthest a pixel takes its value from a node; beyond it is grey")
    args = parser.parse_args()

    supply = args.supply if args.supply is not None else args.nominal
    if supply <= 0:
        sys.exit("give --supply for a ground net")
    nodes = read_nodes(args.voltage_csv)
    drops = [abs(args.nominal - v) for _, _, v in nodes]
    limit = supply * args.limit_pct / 100.0

    x_min = min(x for x, _, _ in nodes)
    y_min = min(y for _, y, _ in nodes)
    x_max = max(x for x, _, _ in nodes)
    y_max = max(y for _, y, _ in nodes)
    scale = args.um_per_pixel
    map_w = int((x_max - x_min) / scale) + 1
    map_h = int((y_max - y_min) / scale) + 1

    # worst drop in each pixel, then gaps filled from their neighbours up to fill_um
    grid = [[None] * map_w for _ in range(map_h)]
    for (x, y, _), drop in zip(nodes, drops):
        i = int((x - x_min) / scale)
        j = map_h - 1 - int((y - y_min) / scale)
        if grid[j][i] is None or drop > grid[j][i]:
            grid[j][i] = drop
    for _ in range(int(args.fill_um / scale)):
        updates = []
        for j in range(map_h):
            for i in range(map_w):
                if grid[j][i] is not None:
                    continue
                near = [grid[b][a] for b, a in ((j - 1, i), (j + 1, i), (j, i - 1), (j, i + 1))
                        if 0 <= b < map_h and 0 <= a < map_w and grid[b][a] is not None]
                if near:
                    updates.append((j, i, sum(near) / len(near)))
        if not updates:
            break
        for j, i, value in updates:
            grid[j][i] = value

    margin = 20
    header = 50
    bar_w = 24
    width = map_w + 3 * margin + bar_w + 110
    height = max(map_h, 200) + header + 2 * margin
    canvas = Canvas(width, height)
    for j in range(map_h):
        for i in range(map_w):
            value = grid[j][i]
            if value is None:
                rgb = GREY
            else:
                rgb = OVER if value > limit else colour(value / limit)
            canvas.pixels[header + margin + j][margin + i] = rgb

    worst = max(drops)
    at = nodes[drops.index(worst)]
    title = args.title or f"{args.net} static drop"
    canvas.text(margin, 8, title)
    canvas.text(margin, 28, f"worst {worst * 1e3:.1f} mV = {100 * worst / supply:.2f}% "
                f"at ({at[0]:.1f}, {at[1]:.1f})")

    # colour bar, full scale at the limit
    bar_x = margin * 2 + map_w
    bar_top = header + margin
    bar_h = max(map_h, 200)
    for j in range(bar_h):
        rgb = colour(1.0 - j / (bar_h - 1))
        canvas.box(bar_x, bar_top + j, bar_x + bar_w, bar_top + j + 1, rgb)
    canvas.box(bar_x, bar_top - 12, bar_x + bar_w, bar_top - 2, OVER)
    for step in range(5):
        value = limit * (1 - step / 4)
        y = bar_top + int(step / 4 * (bar_h - 1))
        canvas.box(bar_x + bar_w, y, bar_x + bar_w + 4, y + 1, BLACK)
        canvas.text(bar_x + bar_w + 8, y - 3, f"{value * 1e3:.1f} MV", scale=1)
    canvas.text(bar_x + bar_w + 8, bar_top - 12, f"OVER {args.limit_pct:g}%", scale=1)
    canvas.box(margin - 1, header + margin - 1, margin + map_w + 1, header + margin, GREY)
    canvas.box(margin - 1, header + margin + map_h, margin + map_w + 1,
               header + margin + map_h + 1, GREY)
    canvas.save(args.png)
    print(f"{args.net}: worst {worst * 1e3:.2f} mV ({100 * worst / supply:.3f}%), "
          f"{len(nodes)} nodes, {args.png}")


if __name__ == "__main__":
    main()
