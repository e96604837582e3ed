#!/usr/bin/env python3
"""Fails if any JOB descriptor in the given case files sets bit 71 (gate_bypass)."""
import sys
from pathlib import Path

BIT = 71
TYPE_JOB = 1

if len(sys.argv) < 2:
    sys.exit("usage: check_descriptor_bit.py CASE.in.hex ...")

failures = []
for path in map(Path, sys.argv[1:]):
    case = path.name.removesuffix(".in.hex")

    # Beat count, then one beat a line: tlast digit and 32 digits of tdata
    lines = [line for line in path.read_text().split("\n") if line and not line.startswith("//")]
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        sys.exit(f"{case}: {len(lines) - 1} beats for a count of {count}")
    beats = [(int(line[1:], 16), line[0] == "1") for line in lines[1:]]

    # A header starts the file and follows every tlast; a JOB's descriptor is the beat after it
    jobs = 0
    header = 0
    for number, (tdata, tlast) in enumerate(beats):
        if number == header and tdata & 0xF == TYPE_JOB:
            jobs += 1
            if not tlast and number + 1 < len(beats) and beats[number + 1][0] >> BIT & 1:
                failures.append(f"{case}: job {jobs} (input beat {number + 1}) sets descriptor bit {BIT}")
        if tlast:
            header = number + 1
    print(f"{case}: {jobs} JOB packets")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  no JOB descriptor sets bit {BIT}")
