#!/usr/bin/env python3
"""Whether the DRC windows that hold a change's new cells were read by the draws."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("change", help="change table (columns kind, name and cell)")
    parser.add_argument("windows", help="list of the draws' windows from drc_windows.py")
    arguments = parser.parse_args()

    # Grid and unread windows
    with open(arguments.windows) as source:
        text = source.read()
    grid = re.search(r"\((\d+) columns of ([\d.]+) um, (\d+) rows of ([\d.]+) um\)", text)
    if not grid:
        sys.exit("FAIL drc_new_cells: %s gives no window grid" % arguments.windows)
    column_width, row_height = float(grid.group(2)), float(grid.group(4))
    unread = set((int(column), int(row)) for column, row in re.findall(r"^unread: column (\d+) row (\d+)", text, re.M))

    # New cells and their places
    with open(arguments.change) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if not rows or rows[0][:3] != ["kind", "name", "cell"]:
        sys.exit("FAIL drc_new_cells: %s has no change table header" % arguments.change)
    added = [row[1] for row in rows[1:] if row[0] == "added"]
    if not added:
        sys.exit("FAIL drc_new_cells: %s adds no cells" % arguments.change)
    with open(arguments.def_path) as source:
        design = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
    origin = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", design, re.M)
    origin_x, origin_y = int(origin.group(1)), int(origin.group(2))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", design, re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    windows = {}
    missing = []
    for name in added:
        if name not in places:
            missing.append(name)
            continue
        x, y = places[name]
        window = (int((x - origin_x) / units // column_width), int((y - origin_y) / units // row_height))
        windows.setdefault(window, []).append(name)
    if missing:
        sys.exit("FAIL drc_new_cells: %d new cells are not placed in %s: %s" % (len(missing), arguments.def_path, " ".join(missing[:5])))

    read_count = 0
    for window in sorted(windows):
        state = "unread" if window in unread else "read"
        if state == "read":
            read_count += len(windows[window])
        print("column %d row %d: %d new cells, %s" % (window[0], window[1], len(windows[window]), state))
    unread_windows = sum(1 for window in windows if window in unread)
    print("drc_new_cells: %d new cells in %d windows, %d of those windows read, %d unread (%d of %d new cells in read windows)"
          % (len(added), len(windows), len(windows) - unread_windows, unread_windows, read_count, len(added)))


if __name__ == "__main__":
    main()
