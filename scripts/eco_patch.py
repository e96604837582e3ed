#!/usr/bin/env python3
"""Functional ECO patch: the logic that differs between a routed block and a new synthesis, as edits.

Both netlists are simulated on the same random values of their registers, ports and memory
outputs, drawn with a bias of their own in each segment of the patterns. Every register, memory input and output port whose next value differs is a change.
The new registers are copied with their input logic. Where the new logic reads a new register,
we walk forward from it to the first nets whose value, with the new registers at 0, is that of a
net of the routed block: those are the changed nets. The gates between the new registers and the
changed nets are copied, with their other inputs taken from equal nets of the routed block, and
the changed nets' loads move to the copies. The patched block is simulated again, and the script
fails unless every compare point then agrees. The edits are written as Tcl for the logic ECO stage.
"""
import argparse
import collections
import gzip
import random
import re
import sys

WIDTH = 16384
SEGMENT = 1024


# Random bits in segments of their own bias, so that wide conditions of many ones or many zeros
# come true in some patterns and two nets that differ only there are told apart
def biased_bits():
    value = 0
    for segment in range(WIDTH // SEGMENT):
        depth = random.choice((1, 1, 2, 2, 4, 8))
        invert = random.random() < 0.5
        bits = (1 << SEGMENT) - 1
        for _ in range(depth):
            bits &= random.getrandbits(SEGMENT)
        if depth > 1 and invert:
            bits ^= (1 << SEGMENT) - 1
        value |= bits << (segment * SEGMENT)
    return value


# Liberty: pin directions and output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            for line in source:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = {"pins": {}, "state": False, "gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                        cell["state"] = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# A Liberty function as a Python expression over the dictionary v and the all-ones mask M
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M^%s)" % primary()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
            result = "(%s)" % inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M^%s)" % result
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "&".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "^".join("(%s)" % term for term in terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "|".join("(%s)" % term for term in terms)

    result = expression()
    if position != len(tokens):
        raise ValueError("cannot read function %r" % text)
    return eval("lambda v, M: " + result)


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# Routed block from its DEF: cells with their masters, and each net's pins
def read_def(path):
    cells = {}
    nets = {}
    with open(path) as source:
        text = source.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        cells[match.group(1)] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        nets[match.group(1)] = [(cell, pin if cell == "PIN" else def_name(pin))
                                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return cells, nets


# New synthesis from its flat Verilog netlist
def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//.*", "", text)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"

    def name_of(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:]
        return token.replace(" ", "")

    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(%s)\s*;" % identifier, text, re.M):
        direction, high, low, name = match.groups()
        name = name_of(name)
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, index)] = direction
    widths = {}
    for match in re.finditer(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s*(%s)\s*;" % identifier, text, re.M):
        widths[name_of(match.group(3))] = (int(match.group(1)), int(match.group(2)))

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(bits(part))
            return result
        match = re.match(r"(\d+)'([bh])([0-9a-fA-F_xz]+)$", expression)
        if match:
            size = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> index) & 1) for index in range(size - 1, -1, -1)]
        name = name_of(expression)
        match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
        if match and not expression.startswith("\\"):
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
        if name in widths and not expression.startswith("\\"):
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        for left, right in zip(bits(match.group(1)), bits(match.group(2))):
            aliases[left] = right
    cells = {}
    pins = {}
    body = text.split(";")
    for statement in body:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(%s)\s*\((.*)\)\s*$" % identifier, statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        master, name, connections = match.group(1), name_of(match.group(2)), match.group(3)
        cells[name] = master
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pin, expression = pin_match.group(1), pin_match.group(2)
            if not expression.strip():
                continue
            expanded = bits(expression)
            if len(expanded) == 1:
                pins[(name, pin)] = expanded[0]
            else:
                for index, bit in enumerate(reversed(expanded)):
                    pins[(name, "%s[%d]" % (pin, index))] = bit
    return ports, cells, pins, aliases


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    """Cells with their masters, the net on each pin, each net's driver and loads."""

    def __init__(self, cells, pin_nets, ports, liberty, resolve=lambda net: net):
        self.cells = cells
        self.pin_nets = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = ports
        self.liberty = liberty
        for (cell, pin), net in pin_nets.items():
            net = resolve(net)
            self.pin_nets[(cell, pin)] = net
            if self.direction(cell, pin) == "output":
                self.driver[net] = (cell, pin)
            else:
                self.loads[net].append((cell, pin))
        self.inputs = collections.defaultdict(list)
        for (cell, pin), net in self.pin_nets.items():
            if self.direction(cell, pin) != "output":
                self.inputs[cell].append((pin, net))

    def direction(self, cell, pin):
        master = self.liberty.get(self.cells[cell])
        if master is None:
            return "input"
        entry = master["pins"].get(pin) or master["pins"].get(re.sub(r"\[\d+\]$", "", pin))
        return entry["direction"] if entry else "input"

    def master(self, cell):
        return self.liberty.get(self.cells[cell])

    def is_register(self, cell):
        master = self.master(cell)
        return master is not None and master["state"] and not master["gate"]

    def is_macro(self, cell):
        master = self.master(cell)
        return master is not None and not master["state"] and all(
            entry["function"] is None for entry in master["pins"].values() if entry["direction"] == "output")


class Simulator:
    """Values of nets as random bit vectors, from shared values of the registers, ports and macros."""

    def __init__(self, netlist, sources, functions, fixed=None):
        self.netlist = netlist
        self.sources = sources
        self.functions = functions
        self.fixed = fixed or {}
        self.values = {}

    def source(self, key):
        if key in self.fixed:
            return self.fixed[key]
        if key not in self.sources:
            self.sources[key] = biased_bits()
        return self.sources[key]

    def value(self, net):
        mask = (1 << WIDTH) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current == "scan_en":
                    self.values[current] = 0
                elif current in self.netlist.ports:
                    self.values[current] = self.source(("port", current))
                else:
                    self.values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            master = self.netlist.master(cell)
            if self.netlist.is_register(cell):
                state = self.source(("register", cell))
                self.values[current] = state if pin == "Q" else mask ^ state
                stack.pop()
                continue
            if master is None or self.netlist.is_macro(cell) or master["gate"]:
                self.values[current] = self.source(("macro", cell, pin))
                stack.pop()
                continue
            missing = [input_net for _, input_net in self.netlist.inputs[cell] if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[input_net] for input_pin, input_net in self.netlist.inputs[cell]}
            function = self.functions[(self.netlist.cells[cell], pin)]
            self.values[current] = function(collections.defaultdict(int, inputs), mask)
            stack.pop()
        return self.values[net]


def functions_of(liberty):
    functions = {}
    for name, cell in liberty.items():
        for pin, entry in cell["pins"].items():
            if entry["direction"] == "output" and entry["function"] and not cell["state"]:
                functions[(name, pin)] = compile_function(entry["function"])
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed block")
    parser.add_argument("--netlist", required=True, help="new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L", help="cell for new registers")
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    liberty = read_liberty(arguments.liberty)
    functions = functions_of(liberty)

    # Routed block, with its names as the database spells them
    block_cells, block_nets = read_def(arguments.def_path)
    block_pins = {}
    block_ports = {}
    for net, members in block_nets.items():
        for cell, pin in members:
            if cell == "PIN":
                block_ports[pin] = net
            else:
                block_pins[(cell, pin)] = net
    block = Netlist(block_cells, block_pins, {}, liberty)
    # A port's net in the DEF is named after the port, or the port is a member of it
    port_of_net = {net: def_name(port) for port, net in block_ports.items()}
    block.ports = set(port_of_net)
    plain_name = {cell: def_name(cell) for cell in block_cells}
    block_by_plain = {plain: cell for cell, plain in plain_name.items()}

    # New synthesis
    ports, new_cells, new_pins, aliases = read_verilog(arguments.netlist)

    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    new = Netlist(new_cells, new_pins, set(ports), liberty, resolve)

    # Shared sources: registers by name, ports by name, macro outputs by cell and pin
    shared = {}
    block_sources = {}
    new_sources = {}

    class Keyed(dict):
        def __init__(self, translate):
            super().__init__()
            self.translate = translate

        def __contains__(self, key):
            return dict.__contains__(shared, self.translate(key))

        def __getitem__(self, key):
            return shared[self.translate(key)]

        def __setitem__(self, key, value):
            shared[self.translate(key)] = value

    def block_key(key):
        if key[0] == "port":
            return ("port", port_of_net[key[1]])
        return (key[0], plain_name[key[1]]) + tuple(key[2:])

    block_simulator = Simulator(block, Keyed(block_key), functions)
    new_simulator = Simulator(new, Keyed(lambda key: key), functions)

    # Compare points: register inputs, memory and clock-gate inputs, output ports
    def compare_points(netlist, names):
        points = {}
        for cell in netlist.cells:
            plain = names(cell)
            master = netlist.master(cell)
            if master is None:
                continue
            if netlist.is_register(cell):
                if (cell, "D") in netlist.pin_nets:
                    points[("register", plain)] = netlist.pin_nets[(cell, "D")]
            elif netlist.is_macro(cell) or master["gate"]:
                for (pin_cell, pin), net in ((key, value) for key, value in netlist.pin_nets.items() if key[0] == cell):
                    if netlist.direction(cell, pin) != "output" and pin not in ("CLK", "clk", "SE"):
                        points[("input", plain, pin)] = net
        return points

    # The routed block's SE pins and scan paths are left out: scan_en is 0 in the function.
    block_points = compare_points(block, lambda cell: plain_name[cell])
    new_points = compare_points(new, lambda cell: cell)
    for port, direction in ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            new_points[("output", port)] = resolve(port)
    for port, net in block_ports.items():
        if not def_name(port).startswith("scan_out") and def_name(port) in ports and ports[def_name(port)] == "output":
            block_points[("output", def_name(port))] = net

    common = sorted(set(block_points) & set(new_points))
    added = sorted(key for key in new_points if key not in block_points)
    removed = sorted(key for key in block_points if key not in new_points)
    differing = [key for key in common
                 if block_simulator.value(block_points[key]) != new_simulator.value(new_points[key])]
    print("eco patch: %d compare points, %d differ, %d only in the new synthesis, %d only in the block"
          % (len(common), len(differing), len(added), len(removed)))
    for key in differing:
        print("eco patch: differs %s" % " ".join(key[1:]))
    for key in added:
        print("eco patch: new %s" % " ".join(key[1:]))
    new_registers = [key[1] for key in added if key[0] == "register"]
    if any(key[0] != "register" for key in added):
        sys.exit("eco patch: compare points other than registers are new: %s" % added)

    # Nets of the block by value, both polarities
    mask = (1 << WIDTH) - 1
    block_by_value = {}
    for net in sorted(block.driver):
        driver_cell = block.driver[net][0]
        master = block.master(driver_cell)
        if master is not None and master["gate"]:
            continue
        value = block_simulator.value(net)
        if value in (0, mask):
            continue
        block_by_value.setdefault(value, (net, False))
        block_by_value.setdefault(mask ^ value, (net, True))

    # New synthesis with the new registers at 0: nets that then equal a block net
    zero = {("register", name): 0 for name in new_registers}
    zero_simulator = Simulator(new, Keyed(lambda key: key), functions, fixed=zero)

    edits = []
    net_of = {}
    cell_count = [0]
    net_count = [0]

    def new_net():
        net_count[0] += 1
        name = "eco_net_%d" % net_count[0]
        edits.append("set patch_net(%s) [eco_new_net %s]" % (name, name))
        return "$patch_net(%s)" % name

    def block_net(net):
        return "[eco_net {%s}]" % net

    # A new-synthesis net as a net of the patched block: an equal block net, or the output of a copy
    def realize(net, depth=0):
        if net in net_of:
            return net_of[net]
        if depth > 200:
            sys.exit("eco patch: the copy of %s goes too deep" % net)
        value = new_simulator.value(net)
        if value in block_by_value and not tainted(net):
            found, inverted = block_by_value[value]
            if not inverted:
                net_of[net] = block_net(found)
                return net_of[net]
            output = new_net()
            cell_count[0] += 1
            edits.append("set patch_cell(%d) [eco_new_cell INVx1_ASAP7_75t_L eco_cell_%d]" % (cell_count[0], cell_count[0]))
            edits.append("eco_connect $patch_cell(%d) A %s" % (cell_count[0], block_net(found)))
            edits.append("eco_connect $patch_cell(%d) Y %s" % (cell_count[0], output))
            net_of[net] = output
            return output
        if net in ("1'b0", "1'b1"):
            output = new_net()
            cell_count[0] += 1
            tie = "TIEHIx1_ASAP7_75t_L" if net == "1'b1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if net == "1'b1" else "L"
            edits.append("set patch_cell(%d) [eco_new_cell %s eco_cell_%d]" % (cell_count[0], tie, cell_count[0]))
            edits.append("eco_connect $patch_cell(%d) %s %s" % (cell_count[0], pin, output))
            net_of[net] = output
            return output
        driver = new.driver.get(net)
        if driver is None:
            sys.exit("eco patch: new net %s has no driver and no equal in the block" % net)
        cell, pin = driver
        if new.is_register(cell):
            if cell not in new_registers:
                sys.exit("eco patch: register %s of the new synthesis has no equal output in the block" % cell)
            net_of[net] = "$patch_register_output(%d)" % new_registers.index(cell) if pin == "QN" else None
            if net_of[net] is None:
                sys.exit("eco patch: new register %s is read at Q" % cell)
            return net_of[net]
        if new.is_macro(cell) or new.master(cell) is None or new.master(cell)["gate"]:
            sys.exit("eco patch: new net %s comes from %s, which has no equal in the block" % (net, cell))
        output = new_net()
        net_of[net] = output
        cell_count[0] += 1
        number = cell_count[0]
        edits.append("set patch_cell(%d) [eco_new_cell %s eco_cell_%d]" % (number, new.cells[cell], number))
        for input_pin, input_net in new.inputs[cell]:
            edits.append("eco_connect $patch_cell(%d) %s %s" % (number, input_pin, realize(input_net, depth + 1)))
        edits.append("eco_connect $patch_cell(%d) %s %s" % (number, pin, output))
        return output

    # Nets that depend on a new register
    tainted_nets = {}

    def tainted(net):
        if net in tainted_nets:
            return tainted_nets[net]
        stack = [net]
        order = []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in tainted_nets:
                continue
            seen.add(current)
            order.append(current)
            driver = new.driver.get(current)
            if driver is None or new.is_register(driver[0]) or new.master(driver[0]) is None \
                    or new.is_macro(driver[0]) or new.master(driver[0])["gate"]:
                continue
            stack.extend(input_net for _, input_net in new.inputs[driver[0]])
        for current in reversed(order):
            driver = new.driver.get(current)
            if driver is None:
                tainted_nets[current] = False
            elif new.is_register(driver[0]):
                tainted_nets[current] = driver[0] in new_registers
            elif new.master(driver[0]) is None or new.is_macro(driver[0]) or new.master(driver[0])["gate"]:
                tainted_nets[current] = False
            else:
                tainted_nets[current] = any(tainted_nets.get(input_net, False) for _, input_net in new.inputs[driver[0]])
        return tainted_nets[net]

    # New registers and their inputs
    for number, name in enumerate(new_registers):
        edits.append("set patch_register(%d) [eco_new_cell %s {%s}]" % (number, arguments.scan_flop, name.replace("[", "\\[").replace("]", "\\]")))
        edits.append("set patch_register_output(%d) [eco_new_net {eco_%s_qn}]" % (number, re.sub(r"\W", "_", name)))
        edits.append("eco_connect $patch_register(%d) QN $patch_register_output(%d)" % (number, number))
    for number, name in enumerate(new_registers):
        edits.append("eco_connect $patch_register(%d) D %s" % (number, realize(new.pin_nets[(name, "D")])))

    # Changed nets: forward from the new registers to the first nets that, with them at 0, equal a block net
    frontier = {}
    visited = set()
    queue = collections.deque(new.pin_nets[(name, "QN")] for name in new_registers if (name, "QN") in new.pin_nets)
    while queue:
        net = queue.popleft()
        if net in visited:
            continue
        visited.add(net)
        for cell, pin in new.loads.get(net, []):
            if new.is_register(cell) or new.master(cell) is None or new.is_macro(cell) or new.master(cell)["gate"]:
                continue
            for output_pin in [p for p, e in new.master(cell)["pins"].items() if e["direction"] == "output"]:
                output = new.pin_nets.get((cell, output_pin))
                if output is None or output in visited:
                    continue
                value = zero_simulator.value(output)
                if value not in (0, mask) and value in block_by_value:
                    frontier[output] = block_by_value[value]
                    visited.add(output)
                else:
                    queue.append(output)
    changed = []
    for net, (found, inverted) in sorted(frontier.items()):
        source = realize(net)
        if inverted:
            cell_count[0] += 1
            output = new_net()
            edits.append("set patch_cell(%d) [eco_new_cell INVx1_ASAP7_75t_L eco_cell_%d]" % (cell_count[0], cell_count[0]))
            edits.append("eco_connect $patch_cell(%d) A %s" % (cell_count[0], source))
            edits.append("eco_connect $patch_cell(%d) Y %s" % (cell_count[0], output))
            source = output
        edits.append("eco_move_loads %s %s" % (block_net(found), source))
        changed.append(found)
    print("eco patch: %d changed nets: %s" % (len(changed), " ".join(changed)))

    # Check: the block with the edits against the new synthesis at every compare point
    def check():
        patched = apply_edits(block, edits, new_registers, liberty)
        patched_names = dict(plain_name)
        patched.ports = block.ports
        simulator = Simulator(patched, Keyed(lambda key: block_key(key) if key[0] == "port" or key[1] in plain_name
                                             else (key[0], key[1]) + tuple(key[2:])), functions)
        points = compare_points(patched, lambda cell: patched_names.get(cell, cell))
        for port, net in block_ports.items():
            if ("output", def_name(port)) in block_points:
                points[("output", def_name(port))] = net
        failures = [key for key in sorted(new_points)
                    if key not in points or simulator.value(points[key]) != new_simulator.value(new_points[key])]
        return patched, simulator, points, failures

    # Registers that still differ: a block net in their input logic forced to a constant while the
    # new register is 1, where one such net mends them all without breaking another compare point
    patched, simulator, points, failures = check()
    forced = []
    while len(new_registers) == 1 and any(key[0] == "register" for key in failures):
        bypass = shared[("register", new_registers[0])]
        cone = set()
        stack = [points[key] for key in failures if key in points]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = patched.driver.get(net)
            if driver and not patched.is_register(driver[0]) and patched.master(driver[0]) is not None \
                    and not patched.is_macro(driver[0]) and not patched.master(driver[0])["gate"]:
                stack.extend(input_net for _, input_net in patched.inputs[driver[0]])
        point_of_net = collections.defaultdict(list)
        for key, net in points.items():
            point_of_net[net].append(key)
        best = None
        for net in sorted(cone):
            driver = patched.driver.get(net)
            if driver is None or net not in simulator.values:
                continue
            value = simulator.values[net]
            fanout, stack = set(), [net]
            while stack:
                current = stack.pop()
                if current in fanout:
                    continue
                fanout.add(current)
                for cell, _ in patched.loads.get(current, []):
                    if patched.is_register(cell) or patched.master(cell) is None or patched.is_macro(cell) \
                            or patched.master(cell)["gate"]:
                        continue
                    for output_pin, entry in patched.master(cell)["pins"].items():
                        if entry["direction"] == "output" and (cell, output_pin) in patched.pin_nets:
                            stack.append(patched.pin_nets[(cell, output_pin)])
            keys = [key for current in fanout for key in point_of_net.get(current, [])]
            for kind, forced_value in (("and", value & (mask ^ bypass)), ("or", value | bypass)):
                if forced_value == value:
                    continue
                trial = Simulator(patched, simulator.sources, functions)
                trial.values = {current: known for current, known in simulator.values.items() if current not in fanout}
                trial.values[net] = forced_value
                wrong = [key for key in keys if trial.value(points[key]) != new_simulator.value(new_points[key])]
                mended = [key for key in keys if key in failures and key not in wrong]
                if not wrong and mended and (best is None or len(mended) > len(best[2])):
                    best = (net, kind, mended)
        if best is None:
            break
        net, kind, mended = best
        cell_count[0] += 1
        number = cell_count[0]
        output = new_net()
        bypass_net = "$patch_register_output(0)"
        if kind == "and":
            edits.append("set patch_cell(%d) [eco_new_cell AND2x2_ASAP7_75t_L eco_cell_%d]" % (number, number))
            edits.append("eco_connect $patch_cell(%d) B %s" % (number, bypass_net))
        else:
            inverted = new_net()
            edits.append("set patch_cell(%d) [eco_new_cell INVx1_ASAP7_75t_L eco_cell_%d]" % (number, number))
            edits.append("eco_connect $patch_cell(%d) A %s" % (number, bypass_net))
            edits.append("eco_connect $patch_cell(%d) Y %s" % (number, inverted))
            cell_count[0] += 1
            number = cell_count[0]
            edits.append("set patch_cell(%d) [eco_new_cell OR2x2_ASAP7_75t_L eco_cell_%d]" % (number, number))
            edits.append("eco_connect $patch_cell(%d) B %s" % (number, inverted))
        edits.append("eco_connect $patch_cell(%d) A %s" % (number, block_net(net)))
        edits.append("eco_connect $patch_cell(%d) Y %s" % (number, output))
        edits.append("eco_move_loads %s %s" % (block_net(net), output))
        forced.append("eco_cell_%d" % number)
        changed.append(net)
        print("eco patch: %s forced %s while the new register is 1, which mends %d registers"
              % (net, "low" if kind == "and" else "high", len(mended)))
        patched, simulator, points, failures = check()

    # A register that still differs takes a copy of its input logic from the new synthesis, down to
    # equal nets
    copied = []
    for key in failures:
        if key[0] != "register" or key[1] not in block_by_plain:
            continue
        edits.append("eco_connect [eco_instance {%s}] D %s" % (block_by_plain[key[1]], realize(new.pin_nets[(key[1], "D")])))
        copied.append(key[1])
    if copied:
        print("eco patch: %d registers take a copy of their input logic: %s" % (len(copied), " ".join(copied)))
        failures = check()[3]
    for key in failures[:20]:
        print("eco patch: after the edits, still differs %s" % " ".join(key[1:]))
    if failures:
        sys.exit("eco patch: %d compare points differ after the edits" % len(failures))
    print("eco patch: after the edits, every one of %d compare points agrees on %d random states"
          % (len(new_points), WIDTH))
    print("eco patch: %d cells to add, %d new registers" % (cell_count[0], len(new_registers)))

    with open(arguments.out, "w") as target:
        target.write("# Generated by scripts/eco_patch.py from %s and %s\n" % (arguments.def_path, arguments.netlist))
        target.write("set eco_new_registers {%s}\n" % " ".join("{%s}" % name for name in new_registers))
        target.write("set eco_changed_nets {%s}\n" % " ".join("{%s}" % net for net in changed))
        target.write("set eco_forced_cells {%s}\n" % " ".join(forced))
        target.write("set eco_copied_registers {%s}\n" % " ".join("{%s}" % block_by_plain[name] for name in copied))
        for line in edits:
            target.write(line + "\n")


def apply_edits(block, edits, new_registers, liberty):
    """The block's netlist with the edits made, for the check."""
    cells = dict(block.cells)
    pins = dict(block.pin_nets)
    variables = {}
    for line in edits:
        match = re.match(r"set (\w+)\(([^)]*)\) \[eco_new_cell (\S+) (?:\{([^}]*)\}|(\w+))\]$", line)
        if match:
            kind, key, master, braced, bare = match.groups()
            name = braced if braced is not None else bare
            name = name.replace("\\[", "[").replace("\\]", "]")
            variables["$%s(%s)" % (kind, key)] = name
            cells[name] = master
            continue
        match = re.match(r"set (\w+)\(([^)]*)\) \[eco_new_net \{?([^}\]]+)\}?\]$", line)
        if match:
            kind, key, name = match.groups()
            variables["$%s(%s)" % (kind, key)] = name
            continue
        match = re.match(r"eco_connect (\$\w+\([^)]*\)) (\w+) (.+)$", line)
        if match:
            cell, pin, net = match.groups()
            pins[(variables[cell], pin)] = resolve_reference(net, variables)
            continue
        match = re.match(r"eco_connect \[eco_instance \{(.*)\}\] (\w+) (.+)$", line)
        if match:
            cell, pin, net = match.groups()
            pins[(cell, pin)] = resolve_reference(net, variables)
            continue
        match = re.match(r"eco_move_loads (.+?) (\$\w+\([^)]*\)|\[eco_net \{[^}]*\}\])$", line)
        if match:
            old, new = resolve_reference(match.group(1), variables), resolve_reference(match.group(2), variables)
            for key, net in list(pins.items()):
                if net == old and key[0] in block.cells and block.direction(key[0], key[1]) != "output":
                    pins[key] = new
            continue
        raise ValueError("eco patch: cannot read edit %r" % line)
    return Netlist(cells, pins, block.ports, liberty)


def resolve_reference(text, variables):
    text = text.strip()
    match = re.match(r"\[eco_net \{(.*)\}\]$", text)
    if match:
        return match.group(1)
    if text in variables:
        return variables[text]
    raise ValueError("eco patch: unknown net %r" % text)


if __name__ == "__main__":
    main()
