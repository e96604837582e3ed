# Floorplan picture of the routed block, drawn by KLayout from the final DEF
import collections
import math
import os
import re

import pya

arguments = globals()
out = arguments["out"]
picture_height = int(arguments.get("height", 540))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = arguments.get("lef_dir", os.path.join(flow_home, "platforms", "asap7", "lef"))
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
slice_map = arguments.get("slice_map", os.path.join(root, "flow", "slice_map.tcl"))

# The GDS carries no instance names, so a GDS argument is read as the DEF of the same stage beside it
def_path = arguments.get("def")
if def_path is None and "gds" in arguments:
    def_path = os.path.splitext(arguments["gds"])[0] + ".def"
if def_path is None:
    raise RuntimeError("picture: give -rd def=DEF")
for path in (def_path, slice_map, lef_dir):
    if not os.path.exists(path):
        raise RuntimeError("picture: %s not found" % path)

# Spare cells used by a metal-only change
# A list that is given but cannot be read stops the picture, so that it never goes out without the change.
used_path = arguments.get("used")
used = {}
if used_path is not None:
    if not os.path.isfile(used_path):
        raise RuntimeError("picture: used list %s not found" % used_path)
    with open(used_path) as source:
        records = [line.rstrip("\r\n").split("\t") for line in source if line.strip()]
    if not records:
        raise RuntimeError("picture: used list %s is empty" % used_path)
    header = [word.strip() for word in records[0]]
    if "instance" not in header or "use" not in header:
        raise RuntimeError("picture: used list %s needs the columns instance and use" % used_path)
    instance_column, use_column = header.index("instance"), header.index("use")
    for number, row in enumerate(records[1:], 2):
        if len(row) <= max(instance_column, use_column):
            raise RuntimeError("picture: %s row %d is short of columns" % (used_path, number))
        instance, use = row[instance_column].strip(), row[use_column].strip()
        if not instance or not use:
            raise RuntimeError("picture: %s row %d lacks an instance or a use" % (used_path, number))
        if instance in used:
            raise RuntimeError("picture: %s lists %s twice" % (used_path, instance))
        used[instance] = use
    if not used:
        raise RuntimeError("picture: used list %s names no cells" % used_path)

# Vt to mark
# Only SLVT can be marked, because its share of the cells is limited. Cells of every other Vt keep their unit's colour.
vt = arguments.get("vt")
vt_suffix = {"SLVT": "_ASAP7_75t_SL"}
if vt is not None and vt not in vt_suffix:
    raise RuntimeError("picture: vt=%s is not a Vt that the picture marks, give vt=%s or leave it out"
                       % (vt, " or vt=".join(sorted(vt_suffix))))

# Cells that a functional change added, from its change table (columns kind, name and cell)
new_path = arguments.get("new")
new_cells = []
if new_path is not None:
    if not os.path.isfile(new_path):
        raise RuntimeError("picture: change table %s not found" % new_path)
    with open(new_path) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if not rows or rows[0][:3] != ["kind", "name", "cell"]:
        raise RuntimeError("picture: change table %s needs the columns kind, name and cell" % new_path)
    new_cells = [row[1] for row in rows[1:] if row[0] == "added"]
    if not new_cells:
        raise RuntimeError("picture: change table %s adds no cells" % new_path)

# Clock gates to mark
gates_option = arguments.get("gates", "0")
if gates_option not in ("0", "1"):
    raise RuntimeError("picture: gates=%s is not 0 or 1" % gates_option)
gates = gates_option == "1"

# Units and colours
units = [
    ("stream", "Stream interface", 0x56b4e9, ["u_stream_in", "u_stream_out"]),
    ("sequencer", "Sequencer", 0xcc79a7, ["u_sequencer"]),
    ("expansion", "Expansion array", 0xe69f00, ["u_expansion_array"]),
    ("depthwise", "Depthwise array", 0x0072b2, ["u_depthwise_array", "u_line_buffer"]),
    ("pool", "Pooling and gate", 0x009e73, ["u_pool_gate"]),
    ("projection", "Projection array", 0xd55e00, ["u_projection_array", "u_output_packer"]),
    ("requantizer", "Requantizers", 0xf0e442,
     ["u_expansion_requantizer", "u_depthwise_requantizer", "u_projection_requantizer"]),
]
neutrals = [
    ("clock", "Clock tree", 0x303030),
    ("buffer", "Repair buffers", 0x9a9a9a),
    ("fill", "Fill and taps", 0xe2e2e2),
]
unit_of_prefix = {prefix: key for key, _, _, prefixes in units for prefix in prefixes}
categories = [entry[0] for entry in units] + [entry[0] for entry in neutrals]
colour = {entry[0]: entry[2] for entry in units + neutrals}

# A category's share of a pixel counts with these weights, so that fill and the many small
# hold buffers do not hide the logic that they sit between.
weight = dict.fromkeys(categories, 1.0)
weight["buffer"] = 0.5
weight["fill"] = 0.12


def category_of(name, master):
    if re.match(r"(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)", name):
        return "fill"
    if master.startswith("ICG") or re.match(r"(clkbuf|clock_)", name):
        return "clock"
    if re.match(r"(hold|rebuffer|fanout|input|output|load_slew)\d", name):
        return "buffer"
    top = name.split(".")[0]
    if top in unit_of_prefix:
        return unit_of_prefix[top]
    return None


# Cell and site sizes, and output pins, from the kit's LEF
sizes = {}
outputs = collections.defaultdict(set)
for file_name in sorted(os.listdir(lef_dir)):
    if not file_name.endswith(".lef"):
        continue
    macro = None
    pin = None
    with open(os.path.join(lef_dir, file_name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)

# Routed DEF: outline, rows, cells, blockages, pins and connections
die = None
rows = []
cells = []
blockages = []
pins = []
nets = []
dbu = 1000.0
section = None
reading_net = False
pin_use = None
pin_shape = None
connection = re.compile(r"\( (\S+) (\S+) \)")
with open(def_path) as design:
    for line in design:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / dbu for value in numbers[:4]]
            elif line.startswith("ROW "):
                words = line.split()
                master = sizes[words[2]]
                x, y = int(words[3]) / dbu, int(words[4]) / dbu
                count, step = int(words[7]), int(words[11]) / dbu
                rows.append((x, y, x + (count - 1) * step + master[0], y + master[1]))
            for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                if line.startswith(name + " "):
                    section = name
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "COMPONENTS":
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise RuntimeError("picture: no LEF size for %s" % master)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / dbu, int(y) / dbu
                cells.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
        elif section == "BLOCKAGES":
            numbers = [int(value) / dbu for value in re.findall(r"-?\d+", line)]
            if "PLACEMENT" in line and len(numbers) == 4:
                blockages.append(numbers)
        elif section == "PINS":
            match = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin_shape = [int(value) / dbu for value in match.groups()]
            if line.lstrip().startswith("- "):
                pin_use = "SPECIAL" if "+ SPECIAL" in line else "SIGNAL"
            match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin_use == "SIGNAL":
                x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
                pins.append((x + pin_shape[0], y + pin_shape[1], x + pin_shape[2], y + pin_shape[3]))
        elif section == "NETS":
            if line.startswith("    - "):
                nets.append([])
                reading_net = True
            if reading_net:
                head = line.split(" + ")[0]
                nets[-1].extend((instance.replace("\\", ""), pin) for instance, pin in connection.findall(head))
                if "+" in line.split() or ";" in line:
                    reading_net = False

if die is None or not rows or not cells or not nets:
    raise RuntimeError("picture: %s lacks the die, rows, components or nets" % def_path)
core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows))
print("picture: %d cells, %d nets from %s" % (len(cells), len(nets), def_path))

# Spare groups, by the names that the spare script gives its cells
spare_name = re.compile(r"spare_(.+)_(?:tie_(?:high|low)|[A-Z][A-Za-z0-9]*x\d+)_\d+$")
spare_groups = collections.defaultdict(list)
for index, (name, master, box) in enumerate(cells):
    match = spare_name.match(name)
    if match:
        spare_groups[match.group(1)].append(index)
if not spare_groups:
    raise RuntimeError("picture: %s has no spare cells" % def_path)
spare_cells = set(index for members in spare_groups.values() for index in members)
print("picture: %d spare cells in %d groups" % (len(spare_cells), len(spare_groups)))

cell_index = {name: index for index, (name, _, _) in enumerate(cells)}
missing = sorted(name for name in used if name not in cell_index)
if missing:
    raise RuntimeError("picture: %s names cells that %s lacks: %s" % (used_path, def_path, " ".join(missing)))
not_spare = sorted(name for name in used if cell_index[name] not in spare_cells)
if not_spare:
    raise RuntimeError("picture: %s names cells that are not spares: %s" % (used_path, " ".join(not_spare)))
for name in sorted(used):
    print("picture: used spare %s (%s), %s" % (name, cells[cell_index[name]][1], used[name]))
missing = sorted(name for name in new_cells if name not in cell_index)
if missing:
    raise RuntimeError("picture: %s adds cells that %s lacks: %s" % (new_path, def_path, " ".join(missing)))

# Unit of every cell
# Synthesis flattened the block, so most logic cells carry only a number. Such a cell takes the unit of the
# cells that it drives, found backwards from the named registers, or else the unit of most of its neighbours.
label = [category_of(name, master) for name, master, _ in cells]
macros = [index for index, (name, master, _) in enumerate(cells) if master.startswith("fake")]
if len(macros) != 10:
    raise RuntimeError("picture: expected 10 macros, found %d" % len(macros))
for index in macros:
    label[index] = "macro"
sinks = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for members in nets:
    members = [(cell_index[name], pin) for name, pin in members if name in cell_index]
    drivers = [index for index, pin in members if pin in outputs[cells[index][1]]]
    loads = [index for index, pin in members if pin not in outputs[cells[index][1]]]
    for driver in drivers:
        sinks[driver].extend(loads)
    if 2 <= len(members) <= 24:
        for index, _ in members:
            neighbours[index].extend(other for other, _ in members if other != index)

unit_keys = set(entry[0] for entry in units)
inferred = {index: key for index, key in enumerate(label) if key in unit_keys}
open_cells = [index for index, key in enumerate(label) if key is None or key == "buffer"]
for links in (sinks, neighbours):
    pending = open_cells
    while pending:
        found = {}
        for index in pending:
            votes = collections.Counter(inferred[other] for other in links[index] if other in inferred)
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        inferred.update(found)
        pending = [index for index in pending if index not in found]
    open_cells = pending

unassigned = 0
for index, name in enumerate(label):
    if name is None:
        if index in inferred:
            label[index] = inferred[index]
        else:
            label[index] = "buffer"
            unassigned += 1
print("picture: %d logic cells reach no named register and are drawn as buffers" % unassigned)
counts = collections.Counter(label)
print("picture: cells by category: " + ", ".join("%s %d" % (key, counts[key]) for key in categories + ["macro"]))

# Logic cells of the marked Vt
# Fill, decap and tap cells come in every Vt and carry no logic, so they are not counted.
vt_cells = []
if vt is not None:
    vt_cells = [index for index, (name, master, _) in enumerate(cells)
                if master.endswith(vt_suffix[vt]) and not re.match(r"(FILLER|DECAP|TAPCELL)", master)]
    vt_counts = collections.Counter(label[index] for index in vt_cells)
    print("picture: %d %s logic cells: " % (len(vt_cells), vt)
          + ", ".join("%s %d" % (key, vt_counts[key]) for key in categories if vt_counts[key]))

# Clock gates, split by whether they sit in an SRAM wrapper (the top instance of a macro)
memory_gates = []
other_gates = []
if gates:
    wrappers = set(cells[index][0].split(".")[0] for index in macros)
    for index, (name, master, _) in enumerate(cells):
        if master.startswith("ICG"):
            if name.split(".")[0] in wrappers:
                memory_gates.append(index)
            else:
                other_gates.append(index)
    if not memory_gates and not other_gates:
        raise RuntimeError("picture: gates=1 but %s has no clock gate cells (ICG*)" % def_path)
    for kind, members in (("memory", memory_gates), ("other", other_gates)):
        for index in sorted(members, key=lambda index: cells[index][0]):
            print("picture: %s clock gate %s (%s)" % (kind, cells[index][0], cells[index][1]))
    print("picture: %d memory and %d other clock gates" % (len(memory_gates), len(other_gates)))

# Area of each category in every pixel of the die, then a 3 x 3 pixel average
height_um = die[3] - die[1]
scale = (picture_height - 20) / height_um
columns = int(math.ceil((die[2] - die[0]) * scale))
lines = int(math.ceil(height_um * scale))
area = {key: [0.0] * (columns * lines) for key in categories}
for index, (name, master, box) in enumerate(cells):
    key = label[index]
    if key == "macro":
        continue
    x0, y0, x1, y1 = [value * scale for value in box]
    for line in range(max(0, int(y0)), min(lines, int(math.ceil(y1)))):
        overlap_y = min(y1, line + 1) - max(y0, line)
        for column in range(max(0, int(x0)), min(columns, int(math.ceil(x1)))):
            overlap = (min(x1, column + 1) - max(x0, column)) * overlap_y
            if overlap > 0:
                area[key][line * columns + column] += overlap


def box_average(values):
    across = [0.0] * len(values)
    for line in range(lines):
        start = line * columns
        for column in range(columns):
            low, high = max(0, column - 1), min(columns, column + 2)
            across[start + column] = sum(values[start + low:start + high])
    result = [0.0] * len(values)
    for line in range(lines):
        low, high = max(0, line - 1), min(lines, line + 2)
        for column in range(columns):
            result[line * columns + column] = sum(across[other * columns + column] for other in range(low, high))
    return result


area = {key: box_average(values) for key, values in area.items()}

# Picture layout: the block on the left, the legend on the right
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("peipus_se_floorplan")
layer_style = {}


def style(name, fill, frame=None, pattern=0, width=1):
    layer_style[name] = (picture.layer(len(layer_style) + 1, 0), fill, frame, pattern, width)


for key in categories:
    style(key, colour[key])
style("blockage", 0xb0b0b0, 0xb0b0b0, 5)
style("macro", 0xf4f1e8, 0x202020, 0, 1)
style("slice", None, 0x000000, 1, 1)
style("core", None, 0x808080, 1, 1)
style("die", None, 0x000000, 1, 1)
style("pin", 0x000000)
style("spare", None, 0x000000, 1, 1)
style("used", 0xff00ff, 0x000000, 0, 1)
style("new", 0xff00ff, 0x000000, 0, 1)
if vt is not None:
    style("vt", 0x00ff00)
if gates:
    style("memory_gate", 0xff0000, 0x000000, 0, 1)
    style("other_gate", 0x00ffff, 0x000000, 0, 1)
style("text", 0x000000)


def add_box(name, x0, y0, x1, y1):
    top.shapes(layer_style[name][0]).insert(pya.DBox(x0, y0, x1, y1))


def add_text(text, x, y, height, rotate=False, centre=False):
    generator = pya.TextGenerator.default_generator()
    magnification = height / generator.dheight()
    region = generator.text(text, picture.dbu, magnification, False, 0.12)
    box = region.bbox()
    dx = -box.width() / 2 if centre else 0
    dy = -box.height() / 2 if centre else 0
    move = pya.ICplxTrans(1, 0, False, int(dx), int(dy))
    if rotate:
        move = pya.ICplxTrans(1, 90, False, 0, 0) * move
    move = pya.ICplxTrans(1, 0, False, int(round(x / picture.dbu)), int(round(y / picture.dbu))) * move
    region.transform(move)
    top.shapes(layer_style["text"][0]).insert(region)
    return region.bbox().right * picture.dbu


# Placed cells, one colour for each pixel, run by run along each pixel line
pixel = 1.0 / scale
for line in range(lines):
    run_key, run_start = None, 0
    for column in range(columns + 1):
        key = None
        if column < columns:
            position = line * columns + column
            best = 0.02
            for name in categories:
                share = area[name][position] * weight[name]
                if share > best:
                    key, best = name, share
        if key != run_key:
            if run_key is not None:
                add_box(run_key, die[0] + run_start * pixel, die[1] + line * pixel,
                        die[0] + column * pixel, die[1] + (line + 1) * pixel)
            run_key, run_start = key, column

# Blockages, macros, slice columns, outlines and pins
for box in blockages:
    add_box("blockage", *box)

short_names = {
    "u_weights_expansion": "weights expansion",
    "u_weights_depthwise": "weights depthwise",
    "u_weights_projection": "weights projection",
    "u_weights_reduce": "weights reduce",
    "u_weights_gate_expand": "weights gate expand",
    "u_pool_scale": "pool scale",
}
macro_box = {}
for index in macros:
    name, master, box = cells[index]
    wrapper = name.split(".")[0]
    macro_box[wrapper] = box
    add_box("macro", *box)
    text = short_names.get(wrapper, wrapper.replace("u_line_buffer_", "line buf "))
    add_text(text, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 4.0, rotate=True, centre=True)

# Slice columns, placed as the slice script does from the map's numbers and the weight memory's corner
with open(slice_map) as source:
    map_text = source.read()
setting = dict(re.findall(r"^set (slice_\w+) ([\d.]+)\s*$", map_text, re.M))
memories = re.findall(r"^\s+memory (\S+)", map_text, re.M)
if not memories or any(name not in setting for name in ("slice_lanes", "slice_width", "slice_height", "slice_gap")):
    raise RuntimeError("picture: %s does not give the slice columns" % slice_map)
lanes = int(setting["slice_lanes"])
slice_width = float(setting["slice_width"])
if "slices" in arguments:
    # Columns as the slice script wrote them, for a part that derives their width from its array
    with open(arguments["slices"]) as source:
        rows = [line.rstrip("\n").split("\t") for line in source][1:]
    if len(rows) != lanes * len(memories):
        raise RuntimeError("picture: %s has %d columns, not %d" % (arguments["slices"], len(rows), lanes * len(memories)))
    for row in rows:
        add_box("slice", *[float(value) for value in row[2:6]])
else:
    for memory in memories:
        left, bottom = macro_box[memory][0], macro_box[memory][1]
        west = left - float(setting["slice_gap"]) - lanes * slice_width
        for lane in range(lanes):
            add_box("slice", west + lane * slice_width, bottom,
                    west + (lane + 1) * slice_width, bottom + float(setting["slice_height"]))

add_box("core", *core)
add_box("die", *die)
# Pins are 84 nm deep, so each is drawn as a mark two pixels into the die
for x0, y0, x1, y1 in pins:
    if x0 <= die[0] + 0.1:
        add_box("pin", die[0], y0 - 0.3, die[0] + 2 * pixel, y1 + 0.3)
    elif x1 >= die[2] - 0.1:
        add_box("pin", die[2] - 2 * pixel, y0 - 0.3, die[2], y1 + 0.3)
    elif y0 <= die[1] + 0.1:
        add_box("pin", x0 - 0.3, die[1], x1 + 0.3, die[1] + 2 * pixel)
    else:
        add_box("pin", x0 - 0.3, die[3] - 2 * pixel, x1 + 0.3, die[3])

# Cells of the marked Vt
# A cell is about one pixel, so each gets a square of three pixels on the pixel grid around its centre.
for index in vt_cells:
    box = cells[index][2]
    column = int(((box[0] + box[2]) / 2 - die[0]) * scale)
    line = int(((box[1] + box[3]) / 2 - die[1]) * scale)
    add_box("vt", die[0] + (column - 1) * pixel, die[1] + (line - 1) * pixel,
            die[0] + (column + 2) * pixel, die[1] + (line + 2) * pixel)

# Spare groups and used spares
# A group is only a few pixels across and a cell is under one, so the group's box is widened by a pixel
# on each side and a used cell gets a square of seven pixels on its centre.
for members in spare_groups.values():
    boxes = [cells[index][2] for index in members]
    add_box("spare", min(box[0] for box in boxes) - pixel, min(box[1] for box in boxes) - pixel,
            max(box[2] for box in boxes) + pixel, max(box[3] for box in boxes) + pixel)
for name in used:
    box = cells[cell_index[name]][2]
    x_centre, y_centre = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    add_box("used", x_centre - 3.5 * pixel, y_centre - 3.5 * pixel, x_centre + 3.5 * pixel, y_centre + 3.5 * pixel)

# Cells of the change, marked as used spares are
for name in new_cells:
    box = cells[cell_index[name]][2]
    x_centre, y_centre = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    add_box("new", x_centre - 3.5 * pixel, y_centre - 3.5 * pixel, x_centre + 3.5 * pixel, y_centre + 3.5 * pixel)

# Clock gates
# A line buffer's read and write gates are placed side by side at its clock pins, so their squares
# can merge into one mark. The legend's count still gives both.
for key, members in (("memory_gate", memory_gates), ("other_gate", other_gates)):
    for index in members:
        box = cells[index][2]
        x_centre, y_centre = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        add_box(key, x_centre - 3 * pixel, y_centre - 3 * pixel, x_centre + 3 * pixel, y_centre + 3 * pixel)

# Legend
x = die[2] + 8.0
y = die[3] - 4.0
swatch = 4.0
legend_right = x
entries = [(key, name) for key, name, _, _ in units] + [(key, name) for key, name, _ in neutrals]
if vt is not None:
    entries += [("vt", "%s cells (%d)" % (vt, len(vt_cells)))]
if gates:
    entries += [("memory_gate", "SRAM clock gates (%d)" % len(memory_gates)),
                ("other_gate", "Other clock gates (%d)" % len(other_gates))]
entries += [("macro", "SRAM macro"), ("blockage", "Blockage"), ("slice", "Slice column"), ("pin", "Signal pins")]
entries += [("spare", "Spare cells")]
if used:
    entries += [("used", "Spare cells used by\nthe release 1.2 change")]
if new_cells:
    entries += [("new", "Cells added by the\nrelease 1.6 change (%d)" % len(new_cells))]
for key, name in entries:
    if key == "pin":
        add_box(key, x, y - swatch / 2 - 0.4, x + swatch, y - swatch / 2 + 0.4)
    else:
        add_box(key, x, y - swatch, x + swatch, y)
    if key == "slice":
        add_box(key, x, y - swatch, x + swatch / 2, y)
    for line_text in name.split("\n"):
        right = add_text(line_text, x + swatch + 2.0, y - swatch, 4.4)
        legend_right = max(legend_right, right + 4.0)
        y -= 6.6

# Drawing
margin = 10 * pixel
picture_box = pya.DBox(die[0] - margin, die[1] - margin, legend_right, die[3] + margin)
width_px = int(round(picture_box.width() * scale))
height_px = int(round(picture_box.height() * scale))
picture_box = pya.DBox(picture_box.left, picture_box.bottom,
                       picture_box.left + width_px / scale, picture_box.bottom + height_px / scale)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, (index, fill, frame, pattern, width) in layer_style.items():
    info = picture.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill if fill is not None else 0xffffff
    node.frame_color = frame if frame is not None else fill
    node.dither_pattern = pattern
    node.width = width if frame is not None else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(out, width_px, height_px, 1, 1, 0, picture_box, False)
print("picture: wrote %s (%d x %d)" % (out, width_px, height_px))
