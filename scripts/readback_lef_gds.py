# Abstract LEF against the GDS: outline, every pin with its layer and position, supply pins on M8 and M9
import os
import re
import sys

import klayout.db as db

# Coordinates are compared to within one LEF database unit.
TOLERANCE = 0.001


def fail(message):
    print(f"FAIL lef_gds: {message}")
    sys.exit(1)


def read_lef(path):
    """The one macro as (name, (width, height), (x, y) origin, {pin: {"use": USE, "layers": {layer: [boxes]}}})."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if section == "units":
                section = None if words[:2] == ["END", "UNITS"] else section
            elif section == "obs":
                if key == "END":
                    section = None
                elif key not in ("LAYER", "RECT", "POLYGON"):
                    fail(f"unread line {number} in the LEF obstructions: {line.strip()}")
            elif pin is not None:
                if key in ("DIRECTION", "SHAPE"):
                    pass
                elif key == "USE":
                    pins[pin]["use"] = words[1]
                elif key == "PORT":
                    layer = None
                elif key == "LAYER":
                    layer = words[1]
                    pins[pin]["layers"].setdefault(layer, [])
                elif key == "RECT" and layer and len(words) == 5:
                    x1, y1, x2, y2 = (float(word) for word in words[1:])
                    pins[pin]["layers"][layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key == "END" and len(words) == 1:
                    layer = None
                elif key == "END" and words[1] == pin:
                    pin = None
                else:
                    fail(f"unread line {number} in pin {pin}: {line.strip()}")
            elif macro is not None:
                if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    pass
                elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = {"use": "SIGNAL", "layers": {}}
                elif key == "OBS":
                    section = "obs"
                elif key == "END" and words[1:] == [macro]:
                    return macro, size, origin, pins
                else:
                    fail(f"unread line {number} in macro {macro}: {line.strip()}")
            elif key == "MACRO":
                macro = words[1]
            elif key == "UNITS":
                section = "units"
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END", "PROPERTYDEFINITIONS"):
                fail(f"unread line {number} of the LEF: {line.strip()}")
    fail("the LEF holds no complete macro")


def layer_map(path):
    """LEF layer names to GDS (layer, datatype) from the kit's technology file, e.g. 'M4.PIN' to (40, 251)."""
    with open(path) as source:
        entries = re.findall(r"'([A-Za-z0-9]+(?:\.[A-Z]+)?) : (\d+)/(\d+)'", source.read())
    if not entries:
        fail(f"no LEF/DEF layer map in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def near(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


class Gds:
    def __init__(self, path, layers):
        self.layout = db.Layout()
        self.layout.read(path)
        self.layers = layers
        self.unit = self.layout.dbu
        tops = self.layout.top_cells()
        self.top = tops[0] if len(tops) == 1 else None
        self.top_names = [cell.name for cell in tops]
        self.regions = {}
        self.texts = {}

    def region(self, name):
        if name not in self.regions:
            index = self.layout.find_layer(*self.layers[name])
            self.regions[name] = db.Region() if index is None else db.Region(self.top.begin_shapes_rec(index))
        return self.regions[name]

    def labels(self, name):
        if name not in self.texts:
            index = self.layout.find_layer(*self.layers[name])
            shapes = [] if index is None else self.top.shapes(index).each(db.Shapes.STexts)
            self.texts[name] = [(shape.text.string, shape.text.trans.disp.x * self.unit,
                                 shape.text.trans.disp.y * self.unit) for shape in shapes]
        return self.texts[name]

    def box(self, rect):
        return db.Box(*(round(value / self.unit) for value in rect))

    def edges(self, box):
        box = box.to_dtype(self.unit)
        return (box.left, box.bottom, box.right, box.top)


def main():
    if len(sys.argv) != 3:
        fail("cannot run: give the LEF and the GDS")
    lef_path, gds_path = sys.argv[1:]
    technology = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    for path in (lef_path, gds_path, technology):
        if not os.path.isfile(path):
            fail(f"cannot run: no file {path}")

    macro, size, origin, pins = read_lef(lef_path)
    if size is None:
        fail("the LEF macro has no SIZE")
    gds = Gds(gds_path, layer_map(technology))
    if gds.top is None or gds.top.name != macro:
        fail(f"the GDS top cells are {gds.top_names}, the LEF macro is {macro}")
    problems = []

    # Outline
    die = gds.region("DIEAREA")
    if die.is_empty():
        problems.append("the GDS has no die area shape")
    else:
        lef_outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
        if not near(gds.edges(die.bbox()), lef_outline):
            problems.append(f"outline {lef_outline} in the LEF, {gds.edges(die.bbox())} in the GDS")
        if not gds.top.bbox().inside(die.bbox()):
            problems.append(f"GDS shapes reach beyond the outline, to {gds.edges(gds.top.bbox())}")

    # Pins: each LEF box is a pin shape of the GDS, and a label of the pin lies on one of them
    checked = 0
    for name, pin in sorted(pins.items()):
        if not pin["layers"]:
            problems.append(f"{name} has no port geometry in the LEF")
        for layer, boxes in pin["layers"].items():
            if f"{layer}.PIN" not in gds.layers:
                problems.append(f"{name} is on {layer}, which has no pin layer in the kit's map")
                continue
            pin_shapes = gds.region(f"{layer}.PIN")
            for rect in boxes:
                checked += 1
                touching = pin_shapes.interacting(db.Region(gds.box(rect)))
                if not any(near(gds.edges(polygon.bbox()), rect) for polygon in touching.each()):
                    problems.append(f"{name} {layer} {rect}: no pin shape of that size there in the GDS")
            spots = [(x, y) for text, x, y in gds.labels(f"{layer}.LABEL") if text == name]
            if not any(x1 - TOLERANCE <= x <= x2 + TOLERANCE and y1 - TOLERANCE <= y <= y2 + TOLERANCE
                       for x, y in spots for x1, y1, x2, y2 in boxes):
                problems.append(f"{name} {layer}: no label on its LEF boxes in the GDS (labels at {spots[:3]})")
    labelled = set()
    for layer in [name for name in gds.layers if name.endswith(".LABEL")]:
        labelled |= {text for text, _, _ in gds.labels(layer)}
    for name in sorted(labelled - set(pins)):
        problems.append(f"{name} is a pin label in the GDS but not a pin of the LEF")

    # Supply pins on the top two metals
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            problems.append(f"no supply pin {name} in the LEF")
            continue
        if pins[name]["use"] != use:
            problems.append(f"{name} is USE {pins[name]['use']}, not {use}")
        found = sorted(layer for layer, boxes in pins[name]["layers"].items() if boxes)
        if found != ["M8", "M9"]:
            problems.append(f"{name} has its ports on {found}, not on M8 and M9")
        for layer in found:
            metal = gds.region(layer)
            for rect in pins[name]["layers"][layer]:
                if not (db.Region(gds.box(rect)) - metal).is_empty():
                    problems.append(f"{name} {layer} {rect}: not covered by {layer} metal in the GDS")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems in {len(pins)} pins")
    signal_pins = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"PASS lef_gds: outline {size[0]} x {size[1]} um, {signal_pins} signal pins, VDD and VSS on M8 and M9, "
          f"{checked} pin boxes found in the GDS")


try:
    main()
except Exception as error:
    fail(f"cannot run: {type(error).__name__}: {error}")
