#!/usr/bin/env python3
"""Scan-enable test of every clock gate in a design description's RTL"""

import json
import os
import re
import subprocess
import sys

PASS_LINE = "SCAN GATE PASS"
BUILD_SECONDS = 900
RUN_SECONDS = 60

# Exit status 1 is kept for a fault seen in simulation, because the mutant script counts it as a
# kill. Anything that stops the test from running, a crash of this script included, exits 2.
FAULT = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def modules(path):
    return re.findall(r"^\s*module\s+(\w+)([^;]*);", open(path).read(), re.M)


def main(design_json, work, copy=None):
    design = json.load(open(design_json))
    os.makedirs(work, exist_ok=True)

    # Sources, from a mutant's copy when one is given
    source = os.path.dirname(os.path.dirname(design["files"][0])) or "."

    def located(path):
        return os.path.join(copy, os.path.relpath(path, source)) if copy else path

    rtl = [located(path) for path in design["files"]]
    bench = [located(path) for path in design["bench"]["files"]]
    for path in rtl + bench:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")

    # Cell models beside the testbench, and among them the clock gates, which the kit's cells
    # give a GCLK pin
    models = [path for path in bench if design["bench"]["top"] not in (name for name, _ in modules(path))]
    cells = [name for path in models for name, ports in modules(path) if re.search(r"\bGCLK\b", ports)]
    if not cells:
        raise CannotRun("no clock gate cell (a model with a GCLK pin) among " + " ".join(models))

    binds = os.path.join(work, "scan_gate_binds.sv")
    with open(binds, "w") as out:
        for cell in cells:
            out.write(f"bind {cell} scan_gate_follower u_scan_gate_follower (.gated_clk(GCLK));\n")

    # Build
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "scan_gate_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "scan_gate"]
    command += rtl + models + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_gate_tb.sv"), binds]
    build_log = os.path.join(work, "build.log")
    try:
        with open(build_log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
    except FileNotFoundError:
        raise CannotRun("verilator is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the build took over {BUILD_SECONDS} s, see {build_log}")
    if status != 0:
        raise CannotRun(f"the build failed, see {build_log}")

    # Run at the design's clock period
    period = design["clocks"][0]["period_ns"]
    run_log = os.path.join(work, "run.log")
    try:
        run = subprocess.run([os.path.join(work, "obj", "scan_gate"), f"+period_ns={period}"],
                             capture_output=True, text=True, timeout=RUN_SECONDS)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\nthe run took over {RUN_SECONDS} s\n"
        status = None
    open(run_log, "w").write(output)
    print(f"cells {' '.join(cells)}")
    print(output, end="")

    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    if status == 0 and lines and lines[-1] == PASS_LINE:
        return 0
    if not any(line.startswith("SCAN GATE FAIL") for line in lines):
        print(f"SCAN GATE FAIL: the run ended without {PASS_LINE}, see {run_log}")
    return FAULT


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print("usage: scan_gate_test.py DESIGN_JSON WORK_FOLDER [SOURCE_COPY]", file=sys.stderr)
        sys.exit(CANNOT_RUN)
    try:
        sys.exit(main(*sys.argv[1:]))
    except CannotRun as error:
        print(f"SCAN GATE ERROR: {error}")
    except Exception as error:
        print(f"SCAN GATE ERROR: {type(error).__name__}: {error}")
    sys.exit(CANNOT_RUN)
