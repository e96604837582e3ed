# Windows of the die that sign-off DRC draws read, from the window GDS files in each draw's folder
import glob
import math
import os
import sys

import klayout.db as db

# The die is cut into ceil(width / 10 um) by ceil(height / 10 um) equal windows. A window's GDS
# holds the cells that touch it, so its shapes stand a little past its edges, and the window is
# the one that they cover most.

folders = sys.argv[1:]
if not folders:
    sys.exit("usage: drc_windows.py DRC_FOLDER...")

# A window is known exactly by the extents of its layers, since every draw cuts the same GDS;
# the grid position that it is given above only names it.
grid = None
read = {}
signatures = {}
for folder in folders:
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit("FAIL drc_windows: no window GDS in %s" % folder)
    windows = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        if grid is None:
            columns = math.ceil(die.width() / 10.0 - 1e-6)
            rows = math.ceil(die.height() / 10.0 - 1e-6)
            grid = (die, columns, rows, die.width() / columns, die.height() / rows)
        # Every layer's extent votes with its overlap, leaving out straps and rows that run
        # across the die, so that a thin sliver of a neighbour's cell cannot outvote the window.
        score = {}
        for index in layout.layer_indexes():
            if top.bbox_per_layer(index).empty():
                continue
            box = top.dbbox_per_layer(index)
            if box.width() > 3 * grid[3] or box.height() > 3 * grid[4]:
                continue
            for column in range(max(0, int(box.left // grid[3])), min(grid[1], int(box.right // grid[3]) + 1)):
                for row in range(max(0, int(box.bottom // grid[4])), min(grid[2], int(box.top // grid[4]) + 1)):
                    cell = db.DBox(column * grid[3], row * grid[4], (column + 1) * grid[3], (row + 1) * grid[4])
                    score[(column, row)] = score.get((column, row), 0.0) + (cell & box).area()
        if not score:
            sys.exit("FAIL drc_windows: %s holds no shape smaller than three windows" % path)
        best = (0, max(score, key=score.get))
        windows.add(best[1])
        signature = tuple(sorted((str(layout.get_info(index)), str(top.dbbox_per_layer(index)))
                                 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()))
        signatures.setdefault(signature, best[1])
    read[folder] = windows
    print("%s: %d windows" % (folder, len(windows)))

die, columns, rows, width, height = grid
union = set().union(*read.values())
print("%d distinct windows of %d (%d columns of %.3f um, %d rows of %.3f um)" % (
    len(signatures), columns * rows, columns, width, rows, height))
if len(union) != len(signatures):
    print("FAIL drc_windows: %d distinct windows fall on %d grid positions, so the positions below hold the unread "
          "windows and %d that were read" % (len(signatures), len(union), len(signatures) - len(union)))
for column in range(columns):
    for row in range(rows):
        if (column, row) not in union:
            print("unread: column %d row %d, x %.2f to %.2f um, y %.2f to %.2f um" % (
                column, row, column * width, (column + 1) * width, row * height, (row + 1) * height))
if len(union) != len(signatures):
    sys.exit(1)
