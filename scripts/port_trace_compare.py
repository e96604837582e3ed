# python3 scripts/port_trace_compare.py [--work build/port_trace] [--patch eco/gate_bypass.patch ...] [--jobs 4]

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

RELEASE_1_5_PATCHES = ["eco/irq_on_done.patch", "eco/irq_on_done_bench.patch", "lp/power/clock_gates.patch"]
DESIGN = "lp/design.json"
DESIGN_SOURCE = "build/peipus_se_lp/source"

PORTS = [
    ("core_rst_n", 1), ("s_axis_tdata", 128), ("s_axis_tvalid", 1), ("s_axis_tlast", 1),
    ("s_axis_tready", 1), ("m_axis_tdata", 128), ("m_axis_tvalid", 1), ("m_axis_tlast", 1),
    ("m_axis_tready", 1), ("done", 1), ("irq", 1), ("irq_clear", 1), ("scan_en", 1),
    ("scan_in", 8), ("scan_out", 8),
]

# Bound into every peipus_se, so the testbench copy stays as it is. The ports are sampled
# at the rising edge, before the edge's own updates, since the testbench drives its inputs
# at the falling edge.
TRACE_MODULE = """module port_trace (
{ports}
);
    int handle;
    longint cycle;
    string path;

    initial begin
        handle = 0;
        cycle = 0;
        if ($value$plusargs("port_trace=%s", path)) begin
            handle = $fopen(path, "w");
        end
    end

    always @(posedge core_clk) begin
        if (handle != 0) begin
            $fwrite(handle, "%0d {formats}\\n", cycle, {names});
        end
        cycle++;
    end

    final begin
        if (handle != 0) begin
            $fclose(handle);
        end
    end
endmodule

bind peipus_se port_trace u_port_trace (.*);
"""


def trace_module():
    ports = ["    input logic core_clk"]
    ports += [f"    input logic [{width - 1}:0] {name}" for name, width in PORTS]
    formats = " ".join("%h" if width > 8 else "%b" for _, width in PORTS)
    names = ", ".join(name for name, _ in PORTS)
    return TRACE_MODULE.format(ports=",\n".join(ports), formats=formats, names=names)


def patched_copy(folder, patches):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for part in ["rtl", "tb", "model", "tests"]:
        shutil.copytree(part, folder / part)
    for patch in patches:
        with open(patch) as text:
            subprocess.run(["patch", "-d", str(folder), "-p1", "-s", "--no-backup-if-mismatch"],
                           stdin=text, check=True)


def file_list(side, design):
    files = [f.replace(DESIGN_SOURCE, str(side / "source")) for f in design["files"] + design["bench"]["files"]]
    files.append(str(side / "port_trace.sv"))
    (side / "files.f").write_text("\n".join(files) + "\n")
    (side / "port_trace.sv").write_text(trace_module())


def run(side, number, plusargs, period):
    args = plusargs.replace(DESIGN_SOURCE, str(side / "source"))
    seed = next((word.split("=", 1)[1] for word in args.split() if word.startswith("+seed=")), "1")
    trace = side / f"run{number}.trace"
    log = side / f"run{number}.log"
    subprocess.run(["make", "-s", "-f", "tools/sim.mk", "sim-run", f"SIM_FILES={side / 'files.f'}",
                    f"SIM_SEED={seed}", f"SIM_LOG={log}",
                    f"SIM_ARGS={args} +period_ns={period} +port_trace={trace}"])
    lines = log.read_text().splitlines() if log.exists() else []
    verdict = "BENCH PASS" if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines else "BENCH FAIL"
    return trace, verdict


def first_difference(base, patched):
    names = ["cycle"] + [name for name, _ in PORTS]
    with open(base) as left, open(patched) as right:
        count = 0
        for left_line, right_line in zip(left, right):
            count += 1
            if left_line != right_line:
                pairs = zip(names, left_line.split(), right_line.split())
                ports = [f"{name} {a} / {b}" for name, a, b in pairs if a != b]
                return count, f"cycle {left_line.split()[0]}: " + ", ".join(ports)
        rest_left = sum(1 for _ in left)
        rest_right = sum(1 for _ in right)
        if rest_left or rest_right:
            return count, f"one trace ends after {count} cycles, the other goes on for {max(rest_left, rest_right)} more"
        return count, None


def main():
    parser = argparse.ArgumentParser(description="Port traces of release 1.5 and a patched copy, run by run")
    parser.add_argument("--work", default="build/port_trace")
    parser.add_argument("--patch", action="append", help="patch applied after release 1.5's (repeatable)")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    patches = options.patch or ["eco/gate_bypass.patch"]

    work = pathlib.Path(options.work)
    design = json.load(open(DESIGN))
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]

    sides = {"release_1_5": RELEASE_1_5_PATCHES, "patched": RELEASE_1_5_PATCHES + patches}
    for name, side_patches in sides.items():
        patched_copy(work / name / "source", side_patches)
        file_list(work / name, design)
    print("patched side:", " ".join(patches))

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {(name, number): pool.submit(run, work / name, number, plusargs, period)
                   for number, plusargs in enumerate(runs, 1) for name in sides}
        results = {key: future.result() for key, future in futures.items()}

    differences = 0
    for number, plusargs in enumerate(runs, 1):
        base_trace, base_verdict = results[("release_1_5", number)]
        patched_trace, patched_verdict = results[("patched", number)]
        label = plusargs.replace(DESIGN_SOURCE, "SOURCE")
        if not base_trace.exists() or not patched_trace.exists():
            differences += 1
            print(f"run {number} ({label}): no trace")
            continue
        cycles, difference = first_difference(base_trace, patched_trace)
        verdicts = f"release 1.5 {base_verdict}, patched {patched_verdict}"
        if difference:
            differences += 1
            print(f"run {number} ({label}): DIFFERENT, {difference}; {verdicts}")
        else:
            print(f"run {number} ({label}): {cycles} cycles equal; {verdicts}")

    if differences:
        print(f"PORT TRACE FAIL: {differences} of {len(runs)} runs differ")
        return 1
    print(f"PORT TRACE PASS: {len(runs)} runs, every port equal in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
