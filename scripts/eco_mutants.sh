#!/bin/sh
# Mutants of the release 1.2 change against the change's testbench and the scan-enable gate test
# Usage: eco_mutants.sh DESIGN_JSON WORK_FOLDER MUTANT.patch...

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

total=0
killed=0
for mutant in "$@"; do
    name=$(basename "$mutant" .patch)
    copy=$work/$name
    total=$((total + 1))
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$source/rtl" "$source/tb" "$copy/"
    if ! patch -d "$copy" -p1 -s --no-backup-if-mismatch < "$mutant" > "$copy/patch.log" 2>&1; then
        echo "$name: the patch does not apply, see $copy/patch.log"
        continue
    fi

    copied=$(echo "$files" | sed "s#$source/#$copy/#g")
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module peipus_se_tb \
            --Mdir "$copy/obj" -o bench $copied > "$copy/build.log" 2>&1; then
        echo "$name: the build failed, see $copy/build.log"
        continue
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
            killed=$((killed + 1))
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
            1) verdict="killed by the scan-enable gate test: $(grep -m 1 '^SCAN GATE FAIL' "$copy/scan_gate.log")"
               killed=$((killed + 1)) ;;
            *) verdict="SURVIVED, and the scan-enable gate test could not run, see $copy/scan_gate.log" ;;
        esac
    fi
    echo "$name $verdict"
done

if [ "$killed" -eq "$total" ] && [ "$total" -gt 0 ]; then
    echo "PASS eco_mutants: $killed of $total killed"
else
    echo "FAIL eco_mutants: $killed of $total killed"
    exit 1
fi
