#!/usr/bin/env python3
"""Cycle estimate of the workload job from the planned pipeline."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import peipus_model as pm  # noqa: E402

LIMIT = 27000

# Stage latencies in cycles
STRIP_HEADER = 1
PIXEL_REGISTER = 2
MAC_PIPELINE = 4
RESULT_REGISTER = 1
REQUANTIZER = 3
DEPTHWISE_TAPS = 9
SCALE_MULTIPLY = 2
OUTPUT_PACKING = 2
STATUS_BEAT = 1


def budget(height, width, cin, cexp, cr):
    """Parts of a single-strip job, from the first pass-1 STRIP header to the last beat."""
    pixel = pm.groups(cexp) * max(pm.LANES, cin)
    mac_result = MAC_PIPELINE + RESULT_REGISTER + REQUANTIZER

    # Pooled flush with mean, reduce, expand, then the last group's scales
    gate = ((cexp + REQUANTIZER) + (pm.groups(cr) * cexp + mac_result)
            + (pm.groups(cexp) * cr + mac_result) + (pm.LANES + SCALE_MULTIPLY))

    # The last input pixel gives output (height - 2, width - 2), so output
    # (height - 2, width - 1) and the whole last row are still to come.
    tail = (width + 1) * pixel

    fill = (2 * STRIP_HEADER + PIXEL_REGISTER + MAC_PIPELINE + REQUANTIZER
            + DEPTHWISE_TAPS + RESULT_REGISTER + REQUANTIZER + SCALE_MULTIPLY
            + pm.LANES + mac_result + OUTPUT_PACKING + STATUS_BEAT)

    return [
        (f"pass 1 and pass 2, 2 x {height * width} pixels x {pixel}", 2 * height * width * pixel, False),
        (f"gate at Cr {cr} (pooled flush with mean, reduce, expand, scales), stalls pass 2", gate, True),
        (f"pass 2 tail after the last input: output ({height - 2}, {width - 1}), then row {height - 1}, "
         f"{width + 1} pixel slots", tail, False),
        ("pipeline fill and status", fill, True),
    ]


def table(rows):
    width = max(len(text) for text, _, _ in rows)
    rule = "=" * width + "  " + "=" * 22
    lines = [rule, f"{'Part':{width}s}  Cycles", rule]
    for text, cycles, estimate in rows:
        lines.append(f"{text:{width}s}  {'about ' if estimate else ''}{cycles:,}")
    lines.append(rule)
    return "\n".join(lines)


def main():
    case = make_cases.workload()
    spec = case.checked[0]
    rows = budget(spec.height, spec.width, spec.cin, spec.cexp, spec.cr)
    total = sum(cycles for _, cycles, _ in rows)
    setup = case.meta["first_strip_beat"]
    rows.append(("total, first pass-1 STRIP header beat to last result beat", total, True))
    rows.append((f"JOB and LOAD packets before the first STRIP ({setup} beats)", setup, False))
    rows.append(("total from the JOB header", total + setup, True))
    print(table(rows))
    print(f"\nLimit {LIMIT:,} cycles, margin {100 * (LIMIT - total) / LIMIT:.1f}% "
          f"({100 * (LIMIT - total - setup) / LIMIT:.1f}% from the JOB header)")
    return 0 if total + setup <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
