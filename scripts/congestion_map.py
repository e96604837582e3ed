#!/usr/bin/env python3
"""Picture of a global route's congestion: the layout tool's heat map (CSV) over the DEF's macros."""
import re
import struct
import sys
import zlib

if len(sys.argv) != 4:
    sys.exit("usage: congestion_map.py HEATMAP.csv PLACED.def OUT.png")
csv_path, def_path, out_path = sys.argv[1:]

cells = []
with open(csv_path) as source:
    header = source.readline()
    if not header.startswith("x0,y0,x1,y1"):
        sys.exit("congestion_map: %s is not a heat map dump" % csv_path)
    for line in source:
        x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        cells.append((x0, y0, x1, y1, value))
if not cells:
    sys.exit("congestion_map: %s holds no gcell" % csv_path)

text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6), "fakeram7_256x32": (8.36, 42.0)}
macros = [(int(x) / scale, int(y) / scale, *sizes[master])
          for master, x, y in re.findall(r"^\s+- \S+ (fake\w+) \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)]

# Four pixels to the micron; usage from blue through green and yellow to red at 100%, white above
pixels_per_um = 4
width = int(die[2] * pixels_per_um) + 1
height = int(die[3] * pixels_per_um) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def colour(value):
    if value > 100:
        return (255, 0, 255)
    stops = [(0, (40, 40, 160)), (50, (40, 170, 80)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


for x0, y0, x1, y1, value in cells:
    for row in range(int(y0 * pixels_per_um), min(height, int(y1 * pixels_per_um) + 1)):
        line = image[height - 1 - row]
        for column in range(int(x0 * pixels_per_um), min(width, int(x1 * pixels_per_um) + 1)):
            line[column] = colour(value)

for x, y, w, h in macros:
    left, right = int(x * pixels_per_um), min(width - 1, int((x + w) * pixels_per_um))
    bottom, top = int(y * pixels_per_um), min(height - 1, int((y + h) * pixels_per_um))
    for column in range(left, right + 1):
        image[height - 1 - bottom][column] = image[height - 1 - top][column] = (0, 0, 0)
    for row in range(bottom, top + 1):
        image[height - 1 - row][left] = image[height - 1 - row][right] = (0, 0, 0)

raw = b"".join(b"\0" + bytes(value for pixel in line for value in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out_path, "wb") as target:
    target.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
over = sum(1 for cell in cells if cell[4] > 100)
worst = max(cells, key=lambda cell: cell[4])
print("congestion map: %d gcells, %d above 100%%, worst %.0f%% at (%.2f, %.2f); wrote %s"
      % (len(cells), over, worst[4], worst[0], worst[1], out_path))
