# What the DEF holds in each named 10 um grid cell of the die: macros, blockages and shapes of ours
import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db


def fail(message):
    print("FAIL drc_unread_map: %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser(usage="drc_unread_map.py DEF [--cells FILE] [COLUMN,ROW ...]")
parser.add_argument("design", metavar="DEF", help="routed DEF; a GDS is read as the DEF beside it")
parser.add_argument("cells", nargs="*", metavar="COLUMN,ROW")
parser.add_argument("--cells", dest="cells_file", metavar="FILE",
                    help="grid cells as (column,row) pairs or drc_windows.py's 'unread:' lines")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "lef"))
parser.add_argument("--lef", action="append", metavar="FILE",
                    help="LEF files in reading order, relative to --lef-dir; default: the kit's tech, "
                         "the L and SL cells and the block's three macros")
arguments = parser.parse_args()

# Grid cells to map
pair = re.compile(r"\(\s*(\d+)\s*,\s*(\d+)\s*\)|column\s+(\d+)\s+row\s+(\d+)|^(\d+)\s*,\s*(\d+)$")


def grid_cells(text):
    found = []
    for match in pair.finditer(text):
        numbers = [int(value) for value in match.groups() if value is not None]
        found.append(tuple(numbers))
    return found


wanted = []
if arguments.cells_file is not None:
    if not os.path.isfile(arguments.cells_file):
        fail("grid cell list %s not found" % arguments.cells_file)
    with open(arguments.cells_file) as source:
        text = source.read()
    listed = grid_cells(text)
    if not listed:
        fail("grid cell list %s names no grid cell" % arguments.cells_file)
    wanted.extend(listed)
for word in arguments.cells:
    listed = grid_cells(word.strip())
    if len(listed) != 1:
        fail("'%s' is not a grid cell (COLUMN,ROW)" % word)
    wanted.extend(listed)
if not wanted:
    fail("no grid cell given")
wanted = sorted(set(wanted))

# Design, with the LEFs of its cells and macros
design = arguments.design
if design.endswith(".gds"):
    design = design[:-len(".gds")] + ".def"
if not os.path.isfile(design):
    fail("DEF %s not found" % design)
if os.path.getsize(design) == 0:
    fail("DEF %s is empty" % design)

lef_names = arguments.lef or ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                              "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
                              "fakeregfile_128x64.lef", "fakeram7_256x32.lef"]
lef_files = [os.path.join(arguments.lef_dir, name) for name in lef_names]
for path in lef_files:
    if not os.path.isfile(path):
        fail("LEF %s not found" % path)

# Macros are told from standard cells by their LEF class
block_masters = set()
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and master and words[1] == "BLOCK":
                block_masters.add(master)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
# FOREIGN names a GDS cell, which the DEF reader would leave as an empty ghost cell
config.macro_resolution_mode = 1
config.produce_net_names = True
config.net_property_name = "net"
config.instance_property_name = "instance"
config.produce_labels = True
config.produce_lef_labels = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.via_cellname_prefix = "VIA_"
config.routing_suffix = ".NET"
config.routing_datatype = 0
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 10
config.pins_suffix = ".PIN"
config.pins_datatype = 2
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 20

layout = db.Layout()
try:
    layout.read(design, options)
except RuntimeError as error:
    fail("cannot read %s: %s" % (design, error))
top = layout.top_cell()
if top is None or top.bbox().empty():
    fail("%s holds no design" % design)

layers = collections.defaultdict(dict)
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if "." in name:
        metal, kind = name.rsplit(".", 1)
        layers[kind][metal] = index
outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
blockage_layer = layout.find_layer(db.LayerInfo("PLACEMENT_BLK"))
if outline_layer is None or top.shapes(outline_layer).is_empty():
    fail("%s has no DIEAREA" % design)
if not layers["NET"]:
    fail("%s has no routed signal wires" % design)

# Same division as scripts/drc_windows.py: ceil(size / 10 um) equal parts each way
die = top.dbbox_per_layer(outline_layer)
columns = math.ceil(die.width() / 10.0 - 1e-6)
rows = math.ceil(die.height() / 10.0 - 1e-6)
width, height = die.width() / columns, die.height() / rows
outside = [cell for cell in wanted if cell[0] >= columns or cell[1] >= rows]
if outside:
    fail("grid cells outside the %d x %d grid: %s" % (columns, rows, " ".join("(%d,%d)" % cell for cell in outside)))
print("die %.3f x %.3f um: %d columns of %.3f um, %d rows of %.3f um; %d grid cells asked" % (
    die.width(), die.height(), columns, width, rows, height, len(wanted)))

# Master of every placed instance, and its footprint from the LEF SIZE
footprint = {}
for cell in layout.each_cell():
    if cell.name.startswith(config.via_cellname_prefix) or cell.parent_cells() == 0:
        continue
    box = cell.dbbox_per_layer(outline_layer)
    if box.empty():
        fail("master %s has no LEF outline; add its LEF" % cell.name)
    footprint[cell.cell_index()] = box

filler = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def clipped_length(points, box):
    """Length of a Manhattan centre line inside box."""
    total = 0.0
    for start, end in zip(points, points[1:]):
        if start.x == end.x:
            if box.left <= start.x < box.right:
                low, high = sorted((start.y, end.y))
                total += max(0.0, min(high, box.top) - max(low, box.bottom))
        elif start.y == end.y:
            if box.bottom <= start.y < box.top:
                low, high = sorted((start.x, end.x))
                total += max(0.0, min(high, box.right) - max(low, box.left))
    return total


def overlaps(shape_box, box):
    common = shape_box & box
    return not common.empty() and common.area() > 0


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return int(digits) if digits else 0


classes = ["our cells", "macro with our wires over it", "macro abstract only", "our wires only", "empty"]
members = collections.defaultdict(list)
power_only = []
macro_cells = collections.defaultdict(list)

for column, row in wanted:
    box = db.DBox(die.left + column * width, die.bottom + row * height,
                  die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    search = box.to_itype(layout.dbu)

    # Instances: macros by share of the grid cell, standard cells by kind, vias by count
    macros = []
    logic = 0
    fill = 0
    vias = 0
    for instance in top.each_overlapping_inst(search):
        master = instance.cell
        if master.name.startswith(config.via_cellname_prefix):
            vias += 1
            continue
        placed = footprint[master.cell_index()].transformed(instance.dcplx_trans)
        if not overlaps(placed, box):
            continue
        if master.name in block_masters:
            name = instance.property("instance") or master.name
            macros.append(((placed & box).area() / box.area(), name, master.name, placed))
        elif filler.match(master.name):
            fill += 1
        else:
            logic += 1

    blockages = []
    if blockage_layer is not None:
        for shape in top.shapes(blockage_layer).each_overlapping(search):
            shape_box = shape.dbbox()
            if overlaps(shape_box, box):
                blockages.append((shape_box & box).area() / box.area())

    # Signal wires: segments and length inside the cell
    signal = {}
    for metal, index in layers["NET"].items():
        count, length = 0, 0.0
        for shape in top.shapes(index).each_overlapping(search):
            if not overlaps(shape.dbbox(), box):
                continue
            count += 1
            if shape.is_path():
                length += clipped_length(list(shape.dpath.each_point()), box)
            else:
                shape_box = shape.dbbox() & box
                length += max(shape_box.width(), shape_box.height())
        if count:
            signal[metal] = (count, length)

    # Power grid: straps and rails of the supply nets, and block pins
    power = {}
    for metal, index in layers["SPNET"].items():
        count = sum(1 for shape in top.shapes(index).each_overlapping(search) if overlaps(shape.dbbox(), box))
        if count:
            power[metal] = count
    pins = 0
    for index in layers["PIN"].values():
        pins += sum(1 for shape in top.shapes(index).each_overlapping(search) if overlaps(shape.dbbox(), box))

    if logic or fill:
        kind = "our cells"
    elif signal or power or pins or vias:
        kind = "macro with our wires over it" if macros else "our wires only"
    else:
        kind = "macro abstract only" if macros else "empty"
    members[kind].append((column, row))
    if not (logic or fill or signal):
        power_only.append((column, row))
    for share, name, master, placed in macros:
        macro_cells[(kind, "%s (%s)" % (name, master))].append((column, row))

    print()
    print("(%d,%d) x %.2f to %.2f um, y %.2f to %.2f um: %s" % (
        column, row, box.left, box.right, box.bottom, box.top, kind))
    for share, name, master, placed in sorted(macros, reverse=True):
        print("  macro %s (%s), %.0f%% of the cell" % (name, master, 100 * share))
    if blockages:
        print("  placement blockage on %.0f%% of the cell" % (100 * min(1.0, sum(blockages))))
    print("  standard cells %d (%d logic, %d fill, decap or tap)" % (logic + fill, logic, fill))
    if signal:
        print("  signal wires " + ", ".join("%s %d segments %.1f um" % (metal, count, length) for metal, (count, length)
                                            in sorted(signal.items(), key=lambda item: layer_order(item[0]))))
    else:
        print("  signal wires none")
    if power:
        print("  power grid " + ", ".join("%s %d" % (metal, count) for metal, count
                                          in sorted(power.items(), key=lambda item: layer_order(item[0]))))
    else:
        print("  power grid none")
    print("  vias %d, block pin shapes %d" % (vias, pins))

# Summary by class, and the macros under each class
print()
for kind in classes:
    if members[kind]:
        print("%s: %d: %s" % (kind, len(members[kind]), " ".join("(%d,%d)" % cell for cell in members[kind])))
if power_only:
    print("power grid and pins only, no signal wire: %d: %s" % (
        len(power_only), " ".join("(%d,%d)" % cell for cell in power_only)))
for (kind, macro), cells in sorted(macro_cells.items()):
    print("  %s on %s: %s" % (kind, macro, " ".join("(%d,%d)" % cell for cell in cells)))
