#!/usr/bin/env python3
"""Nets whose routes cross the line buffer column of a routed DEF, by layer and by height."""
import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: crossing_count.py ROUTED.def")
text = open(sys.argv[1]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Macros of the column and the south memories beside it
macros = {}
for name, master, x, y, orient in re.findall(
        r"^\s+- (u_\w+)\.u_macro (fake\w+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
    macros[name] = (master, int(x) / scale, int(y) / scale)
sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6), "fakeram7_256x32": (8.36, 42.0)}
if not all("u_line_buffer_%d" % index in macros for index in range(3)):
    sys.exit("crossing_count: line buffers 0 to 2 not found")
left = macros["u_line_buffer_0"][1]
right = left + sizes[macros["u_line_buffer_0"][0]][0]
core_bottom = min(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)) / scale

# Height bands along the column, from the core's bottom to its top
edges = [core_bottom]
for index in (2, 1, 0):
    _, x, y = macros["u_line_buffer_%d" % index]
    edges += [y, y + 33.6]
south_top = max(y + sizes[master][1] for name, (master, x, y) in macros.items()
                if name.startswith("u_weights") and y < 10 and x < right + 1 and x + sizes[master][0] > left - 1)
bands = [("under the column, beside the south memories", 0.0, south_top),
         ("open rows under line buffer 2", south_top, edges[1])]
names = {1: "line buffer 2", 3: "line buffer 1", 5: "line buffer 0"}
for index in range(1, len(edges) - 1):
    bands.append((names.get(index, "between line buffers"), edges[index], edges[index + 1]))
bands.append(("above line buffer 0", edges[-1], 1e9))

# Horizontal wiring of each signal net, merged by layer and track
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
segments = defaultdict(list)
for entry in nets.split("\n    - ")[1:]:
    net = entry.split(None, 1)[0]
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
        layer = statement.split()[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        previous = None
        for px, py in points:
            if previous is None:
                point = (int(px), int(py))
            else:
                point = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                if point[1] == previous[1] and point[0] != previous[0]:
                    segments[(net, layer, point[1])].append(sorted((previous[0], point[0])))
            previous = point

crossings = defaultdict(set)
for (net, layer, y), spans in segments.items():
    spans.sort()
    start, end = spans[0]
    for low, high in spans[1:] + [[None, None]]:
        if low is not None and low <= end:
            end = max(end, high)
            continue
        if start / scale < left and end / scale > right:
            height = y / scale
            band = next(name for name, bottom, top in bands if bottom <= height < top)
            crossings[(band, layer)].add(net)
        if low is not None:
            start, end = low, high

# Tracks of each horizontal layer, for the capacity of a band
pitch = {}
for direction, start, count, step, layer in re.findall(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
    if direction == "Y":
        pitch[layer] = int(step) / scale

layers = sorted({layer for _, layer in crossings}, key=lambda name: int(name[1:]))
print("line buffer column x %.3f to %.3f um, bands by height (um)" % (left, right))
print("%-46s %15s " % ("band", "y (um)") + " ".join("%11s" % layer for layer in layers) + "   nets")
total = set()
for name, bottom, top in bands:
    row = []
    band_nets = set()
    for layer in layers:
        found = crossings.get((name, layer), set())
        band_nets |= found
        tracks = int((min(top, 1e4) - bottom) / pitch[layer]) if layer in pitch and top < 1e8 else 0
        row.append("%5d/%-5s" % (len(found), tracks if tracks else "-"))
    total |= band_nets
    print("%-46s %7.2f-%-7s " % (name, bottom, "%.2f" % top if top < 1e8 else "top") + " ".join(row) + "   %5d" % len(band_nets))
print("nets crossing the column: %d (a net that crosses at several heights is counted once)" % len(total))
print("each cell: nets crossing on that layer / horizontal tracks of that layer in the band")
