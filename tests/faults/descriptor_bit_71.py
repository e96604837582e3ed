#!/usr/bin/env python3
"""Deliberate test bug for check_descriptor_bit.py: sets bit 71 in one JOB descriptor of a case file, in place."""
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: descriptor_bit_71.py CASE.in.hex JOB_NUMBER")
path = Path(sys.argv[1])
wanted = int(sys.argv[2])

lines = path.read_text().split("\n")
beats = [index for index, line in enumerate(lines) if line and not line.startswith("//")][1:]

jobs = 0
header = 0
for number, index in enumerate(beats):
    tdata = int(lines[index][1:], 16)
    if number == header and tdata & 0xF == 1:
        jobs += 1
        if jobs == wanted:
            descriptor = beats[number + 1]
            tdata = int(lines[descriptor][1:], 16) | 1 << 71
            lines[descriptor] = f"{lines[descriptor][0]}{tdata:032x}"
            path.write_text("\n".join(lines))
            print(f"{path.name}: bit 71 set in the descriptor of job {jobs} (input beat {number + 1})")
            sys.exit(0)
    if lines[index][0] == "1":
        header = number + 1
sys.exit(f"{path.name}: no job {wanted}")
