#!/usr/bin/env python3
"""Draw the global router's congestion report over the die as a PNG.

    congestion_map.py REPORT DEF PNG

Each overflowing routing cell of the report is painted by its overflow
(usage over capacity, red for the worst) on the die outline, with the macros
of the DEF in grey. The die's width is drawn 800 pixels wide.
"""

import re
import struct
import sys
import zlib

WIDTH_PX = 800


def read_die_and_macros(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
    pattern = re.compile(r"-\s+\S+\s+(fakeram_256x128|fakeregfile_128x64)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for master, x, y, orient in pattern.findall(text):
        width, height = sizes[master]
        macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def read_report(path):
    cells = []
    usage = None
    with open(path) as stream:
        for line in stream:
            match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if match:
                capacity, used = int(match.group(1)), int(match.group(2))
                usage = used / capacity if capacity else 2.0
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and usage is not None:
                cells.append(tuple(float(v) for v in match.groups()) + (usage,))
                usage = None
    if not cells:
        sys.exit("congestion_map: no routing cell found in " + path)
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, def_file, png = sys.argv[1:]
    die, macros = read_die_and_macros(def_file)
    cells = read_report(report)
    scale = WIDTH_PX / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    pixels = [[20, 20, 20] * WIDTH_PX for _ in range(height_px)]

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(WIDTH_PX, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, height_px - int((y1 - die[1]) * scale))
        bottom = min(height_px, max(top + 1, height_px - int((y0 - die[1]) * scale)))
        for row in range(top, bottom):
            pixels[row][3 * left:3 * right] = colour * (right - left)

    for x, y, width, height in macros:
        paint(x, y, x + width, y + height, [110, 110, 110])
    worst = max(cell[4] for cell in cells)
    for x0, y0, x1, y1, usage in cells:
        share = 0.0 if worst <= 1.0 else max(0.0, min(1.0, (usage - 1.0) / (worst - 1.0)))
        paint(x0, y0, x1, y1, [255, int(220 * (1.0 - share)), 0])
    write_png(png, WIDTH_PX, height_px, pixels)
    print(f"congestion_map: {len(cells)} overflowing routing cells, worst usage {worst:.2f} of capacity")


if __name__ == "__main__":
    main()
