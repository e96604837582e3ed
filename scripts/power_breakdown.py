#!/usr/bin/env python3
"""Power of a sign-off run by group: memories (each clock pin apart), register banks, clock network
and combinational logic, with each memory port's busy share over the workload.

Usage: power_breakdown.py SIGNOFF_FOLDER [BANKS]

SIGNOFF_FOLDER is a sign-off run's folder (build/signoff/NAME). BANKS is how many register banks
to list (default 25). Fails if a file, a column or a figure is missing, or if the groups do not add
up to the run's own total.
"""

import collections
import json
import os
import re
import sys


def fail(message):
    print("FAIL power_breakdown: %s" % message)
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: power_breakdown.py SIGNOFF_FOLDER [BANKS]")
folder = sys.argv[1]
bank_count = int(sys.argv[2]) if len(sys.argv) == 3 else 25

paths = {name: os.path.join(folder, *parts) for name, parts in {
    "report": ("report.json",),
    "instances": ("power", "instances.tsv"),
    "activity": ("activity", "activity.tcl"),
}.items()}
for name, path in paths.items():
    if not os.path.isfile(path):
        fail("%s is missing" % path)

# Run figures
with open(paths["report"]) as source:
    figures = json.load(source).get("figures", {})
for key in ("power_mw", "macro_power_mw", "period_ns", "workload_ns"):
    if key not in figures:
        fail("figure %s is missing from %s" % (key, paths["report"]))
period_ns = figures["period_ns"]
workload_cycles = figures["workload_ns"] / period_ns

# Activity of every pin and port: toggles a second and the share of time at 1
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(paths["activity"]) as source:
    for line in source:
        match = pattern.match(line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail("no activity line read from %s" % paths["activity"])

# Energy of a clock edge at each macro's clock pins, from the Liberty that the run read
macro_energy = {}
power_folder = os.path.join(folder, "power")
for name in sorted(os.listdir(power_folder)):
    if not name.endswith(".lib"):
        continue
    with open(os.path.join(power_folder, name)) as source:
        text = source.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail("no cell in %s" % name)
    for pin in ("clk", "rclk", "wclk"):
        block = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{(.*?)\bpin\s*\(" % pin, text, re.S)
        if not block:
            continue
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1))
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1))
        if not rise or not fall:
            fail("no clock pin energy for %s/%s in %s" % (cell.group(1), pin, name))
        energy = (float(rise.group(1).split(",")[0]) + float(fall.group(1).split(",")[0])) / 2
        macro_energy[(cell.group(1), pin)] = energy * 1e-12
if not macro_energy:
    fail("no macro Liberty with clock pin energies in %s" % power_folder)

# Port enables of each macro kind
enables = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

# Groups of instances
memories = {}
registers = collections.defaultdict(float)
register_units = collections.defaultdict(float)
register_counts = collections.defaultdict(int)
groups = collections.defaultdict(float)
leakage = 0.0
total = 0.0
with open(paths["instances"]) as source:
    header = source.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("unexpected columns in %s: %s" % (paths["instances"], header))
    for number, line in enumerate(source, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail("%s line %d has %d columns" % (paths["instances"], number, len(fields)))
        name, cell = fields[0], fields[1]
        internal, switching, leak, power = (float(value) for value in fields[2:])
        total += power
        leakage += leak
        if any(key[0] == cell for key in macro_energy):
            memories[name] = (cell, internal, switching, leak, power)
            groups["memories"] += power
        elif name.startswith("spare_"):
            groups["spare cells"] += power
        elif re.match(r"(SDF|DFF|DHL|DLL)", cell):
            register = re.sub(r"\$.*$", "", name)
            bank = re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", register))
            registers[bank] += power
            register_counts[bank] += 1
            register_units[register.split(".")[0] if "." in register else "(top level)"] += power
            groups["registers"] += power
        elif cell.startswith("ICG"):
            groups["clock gates"] += power
        elif re.match(r"(clkbuf|clock_)", name):
            groups["clock buffers"] += power
        else:
            groups["combinational"] += power

if not memories:
    fail("no memory instance in %s" % paths["instances"])
added_mw = figures["macro_power_mw"] - groups["memories"] * 1e3
if abs(total * 1e3 + added_mw - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    fail("instances add up to %.2f mW and %.2f mW added for the macros, the run's total is %.2f mW"
         % (total * 1e3, added_mw, figures["power_mw"]))

# Report
print("Power at the run's corner over the workload: %.1f mW (%.0f cycles of %.3f ns), leakage %.2f mW"
      % (figures["power_mw"], workload_cycles, period_ns, leakage * 1e3))
print()
print("%-34s %9s" % ("group", "mW"))
for group in ("memories", "registers", "clock buffers", "clock gates", "combinational", "spare cells"):
    print("%-34s %9.2f" % (group, groups[group] * 1e3))
print("%-34s %9.2f" % ("added per macro instance (limits)", added_mw))
print("%-34s %9.2f" % ("total", total * 1e3 + added_mw))
print()

print("Memories: each clock pin's power is its edges over the workload times the view's energy per edge;")
print("a port's busy share is the share of cycles with its enable at 1.")
print("%-22s %-5s %8s %8s %11s %8s %8s" % ("memory", "pin", "edges/ns", "pin mW", "busy cycles", "busy", "all mW"))
clock_pin_total = 0.0
for name in sorted(memories):
    cell, internal, switching, leak, power = memories[name]
    pins = sorted(pin for (kind, pin) in macro_energy if kind == cell)
    for index, pin in enumerate(pins):
        key = "%s.%s" % (name, pin)
        enable_key = "%s.%s" % (name, enables[pin])
        if key not in activity or enable_key not in activity:
            fail("no activity for %s or %s" % (key, enable_key))
        edges, _ = activity[key]
        pin_mw = edges * macro_energy[(cell, pin)] * 1e3
        clock_pin_total += pin_mw
        busy = activity[enable_key][1]
        print("%-22s %-5s %8.3f %8.2f %11.0f %7.1f%% %8s" % (
            name.replace(".u_macro", "") if index == 0 else "", pin, edges * 1e-9, pin_mw,
            busy * workload_cycles, busy * 100, "%.2f" % (power * 1e3) if index == 0 else ""))
print("%-22s %-5s %8s %8.2f" % ("clock pins", "", "", clock_pin_total))
print()

print("Registers by unit")
print("%-34s %9s" % ("unit", "mW"))
for unit, power in sorted(register_units.items(), key=lambda item: -item[1]):
    print("%-34s %9.2f" % (unit, power * 1e3))
print()
print("Largest register banks (a bank is a register of all its lanes)")
print("%-60s %6s %9s" % ("bank", "flops", "mW"))
for bank, power in sorted(registers.items(), key=lambda item: -item[1])[:bank_count]:
    print("%-60s %6d %9.3f" % (bank, register_counts[bank], power * 1e3))
