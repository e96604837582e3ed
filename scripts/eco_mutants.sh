#!/bin/sh
# Mutants of a change against its testbench and the scan-enable gate test
# Usage: eco_mutants.sh DESIGN_JSON WORK_FOLDER MUTANT.patch...
# MUTANT_MONITOR can name a monitor source that the testbench is built with for one more run of a
# survivor, MUTANT_MONITOR_RUN, which kills it by printing MONITOR FAIL.

design=$1
work=$2
shift 2

# Sources and runs of the change
source=$(python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; print(files[0].split("/rtl/")[0])' "$design")
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# The irq run goes first, because it catches most of the change's mutants.
runs=$(python3 -c 'import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
print("\n".join(sorted(runs, key=lambda run: "+test=irq" not in run.split())))' "$design")

# The scan-enable gate test must pass on the unmutated sources before it may kill a mutant
if ! python3 scripts/scan_gate_test.py "$design" "$work/unmutated" > "$work/unmutated.log" 2>&1; then
    grep '^SCAN GATE' "$work/unmutated.log"
    echo "FAIL eco_mutants: the scan-enable gate test does not pass on the unmutated sources, see $work/unmutated.log"
    exit 1
fi
echo "unmutated: $(grep 'clock gates checked' "$work/unmutated.log")"

# Mutants side by side, MUTANT_JOBS at a time (one by default), each build on its share of cores
jobs=${MUTANT_JOBS:-1}
build_jobs=${MUTANT_BUILD_JOBS:-4}

# A monitor build of the bench: $1 the copy, $2 its files
monitor_build() {
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$build_jobs" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module peipus_se_tb \
        --Mdir "$1/obj_monitor" -o bench $2 "$MUTANT_MONITOR" > "$1/monitor_build.log" 2>&1
}

# The monitor must stay quiet on the unmutated sources before it may kill a mutant
if [ -n "${MUTANT_MONITOR:-}" ]; then
    mkdir -p "$work/unmutated"
    if ! monitor_build "$work/unmutated" "$files"; then
        echo "FAIL eco_mutants: the monitor build failed, see $work/unmutated/monitor_build.log"
        exit 1
    fi
    timeout 120 "$work/unmutated/obj_monitor/bench" $MUTANT_MONITOR_RUN "+period_ns=$period" > "$work/unmutated/monitor.log" 2>&1
    if grep -q 'MONITOR FAIL\|BENCH FAIL' "$work/unmutated/monitor.log" \
            || [ "$(grep -v '^- ' "$work/unmutated/monitor.log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "FAIL eco_mutants: the monitor run does not pass on the unmutated sources, see $work/unmutated/monitor.log"
        exit 1
    fi
    echo "unmutated: the monitor run passes ($MUTANT_MONITOR_RUN)"
fi

# One mutant: its verdict goes to WORK/NAME/verdict
run_mutant() {
    mutant=$1
    name=$(basename "$mutant" .patch)
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$source/rtl" "$source/tb" "$copy/"
    if ! patch -d "$copy" -p1 -s --no-backup-if-mismatch < "$mutant" > "$copy/patch.log" 2>&1; then
        echo "the patch does not apply, see $copy/patch.log" > "$copy/verdict"
        return
    fi

    copied=$(echo "$files" | sed "s#$source/#$copy/#g")
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$build_jobs" \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module peipus_se_tb \
            --Mdir "$copy/obj" -o bench $copied > "$copy/build.log" 2>&1; then
        echo "the build failed, see $copy/build.log" > "$copy/verdict"
        return
    fi

    # Caught when a run fails, hangs or does not end with BENCH PASS
    verdict=SURVIVED
    number=0
    while read -r run; do
        number=$((number + 1))
        log=$copy/run$number.log
        echo "$run" > "$log"
        timeout 120 "$copy/obj/bench" $run "+period_ns=$period" >> "$log" 2>&1
        if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
            verdict="killed by $run: $(grep -B1 'BENCH FAIL' "$log" | head -n 1)"
            break
        fi
    done <<EOF
$runs
EOF

    # The bench holds scan_en at 0, so a survivor still meets the scan-enable gate test
    if [ "$verdict" = SURVIVED ]; then
        python3 scripts/scan_gate_test.py "$design" "$copy/scan_gate" "$copy" > "$copy/scan_gate.log" 2>&1
        case $? in
            0) ;;
            1) verdict="killed by the scan-enable gate test: $(grep -m 1 '^SCAN GATE FAIL' "$copy/scan_gate.log")" ;;
            *) verdict="SURVIVED, and the scan-enable gate test could not run, see $copy/scan_gate.log" ;;
        esac
    fi

    # A survivor that changes no port can still break what the monitor watches
    if [ "$verdict" = SURVIVED ] && [ -n "${MUTANT_MONITOR:-}" ]; then
        if ! monitor_build "$copy" "$copied"; then
            verdict="SURVIVED, and the monitor build failed, see $copy/monitor_build.log"
        else
            timeout 120 "$copy/obj_monitor/bench" $MUTANT_MONITOR_RUN "+period_ns=$period" > "$copy/monitor.log" 2>&1
            if grep -q 'MONITOR FAIL' "$copy/monitor.log"; then
                verdict="killed by the monitor run: $(grep -m 1 'MONITOR FAIL' "$copy/monitor.log")"
            fi
        fi
    fi
    echo "$verdict" > "$copy/verdict"
}

running=0
for mutant in "$@"; do
    run_mutant "$mutant" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait
        running=0
    fi
done
wait

total=0
killed=0
for mutant in "$@"; do
    name=$(basename "$mutant" .patch)
    total=$((total + 1))
    verdict=$(cat "$work/$name/verdict" 2>/dev/null || echo "no verdict written")
    case $verdict in
        killed*) killed=$((killed + 1)) ;;
    esac
    echo "$name $verdict"
done

if [ "$killed" -eq "$total" ] && [ "$total" -gt 0 ]; then
    echo "PASS eco_mutants: $killed of $total killed"
else
    echo "FAIL eco_mutants: $killed of $total killed"
    exit 1
fi
