#!/bin/sh
# Busy share of every SRAM port in the plain and SE workloads, from scripts/memory_busy.sv
# Usage: memory_busy.sh DESIGN_JSON WORK_FOLDER
# MEMORY_BUSY_TESTS can name other tests. An empty MEMORY_BUSY_MONITOR builds the testbench
# without the monitor, which must fail.

design=$1
work=$2
monitor=${MEMORY_BUSY_MONITOR-scripts/memory_busy.sv}
tests=${MEMORY_BUSY_TESTS:-plain_block workload}

# Ten macros, four of them two-port
ports=14

# Sources and cases of the part
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

rm -rf "$work"
mkdir -p "$work"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module peipus_se_tb \
        --Mdir "$work/obj" -o bench $files $monitor > "$work/build.log" 2>&1; then
    echo "FAIL memory_busy: the build failed, see $work/build.log"
    exit 1
fi

# Runs
status=0
for test in $tests; do
    log=$work/$test.log
    timeout 1800 "$work/obj/bench" "+test=$test" "+cases=$cases" "+period_ns=$period" > "$log" 2>&1
    rows=$(grep -c '^MEMORY BUSY peipus' "$log")
    if [ "$(grep -v '^- \|^MEMORY BUSY' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "FAIL memory_busy: $test does not end with BENCH PASS, see $log"
        status=1
    elif grep -q '^MEMORY BUSY FAIL' "$log"; then
        grep '^MEMORY BUSY FAIL' "$log"
        status=1
    elif [ "$rows" -ne "$ports" ]; then
        echo "FAIL memory_busy: $test printed $rows of $ports port rows, see $log"
        status=1
    fi

    # The macro's clock pin, behind the wrapper's gate, must see exactly the enabled edges
    awk -v test="$test" '$1 == "MEMORY" && $2 == "BUSY" && $3 ~ /^peipus/ && $7 != $9 {
        printf "FAIL memory_busy: %s %s %s has %d enabled cycles but %d pin edges\n", test, $3, $4, $7, $9; bad = 1 }
        END { exit bad }' "$log" || status=1
done
[ "$status" -eq 0 ] || exit 1

# Table, one column pair per test, in the order of the first test's rows
awk -v tests="$tests" '
    BEGIN { count = split(tests, names, " ") }
    FNR == 1 { file++ }
    $1 == "MEMORY" && $2 == "BUSY" && $3 ~ /^peipus/ {
        split($3, path, ".")
        key = path[3] " " $4
        if (file == 1)
            order[++rows] = key
        window[file, key] = $6 > 0 ? sprintf("%.1f%%", 100 * $5 / $6) : "none"
        run[file, key] = sprintf("%.1f%%", 100 * $7 / $8)
        window_cycles[file] = $6
        run_cycles[file] = $8
    }
    END {
        printf "%-30s", "Memory and pin"
        for (n = 1; n <= count; n++)
            printf "  %-14s  %-14s", names[n] " window", names[n] " run"
        printf "\n"
        for (r = 1; r <= rows; r++) {
            printf "%-30s", order[r]
            for (n = 1; n <= count; n++)
                printf "  %-14s  %-14s", window[n, order[r]], run[n, order[r]]
            printf "\n"
        }
        for (n = 1; n <= count; n++)
            printf "%s: window %d cycles, run %d cycles\n", names[n], window_cycles[n], run_cycles[n]
    }' $(for test in $tests; do echo "$work/$test.log"; done) | tee "$work/memory_busy.txt"

echo "PASS memory_busy: $ports ports in each of $(echo $tests | wc -w) runs"
