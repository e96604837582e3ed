#!/bin/sh
# Grid cells that a set of sign-off DRC draws left unread, and what the DEF holds in each
set -u

scripts=$(dirname "$0")
python=${PYTHON_EXE:-python3}

if [ $# -lt 3 ]; then
    echo "usage: drc_coverage.sh DEF OUT_FOLDER DRC_FOLDER..."
    echo "FAIL drc_coverage: give the DEF, a folder for the lists and at least one draw's drc folder"
    exit 1
fi
design=$1
out=$2
shift 2
if [ ! -s "$design" ]; then
    echo "FAIL drc_coverage: DEF $design is missing or empty"
    exit 1
fi
mkdir -p "$out" || exit 1

# Windows read by the draws
# drc_windows.py exits 1 after its list when two read windows fall on one grid cell, so its
# list is still mapped, but the run fails.
status=0
"$python" "$scripts/drc_windows.py" "$@" > "$out/windows.txt" || status=1
cat "$out/windows.txt"
if ! grep -q " distinct windows of " "$out/windows.txt"; then
    echo "FAIL drc_coverage: drc_windows.py gave no window count"
    exit 1
fi

# What the unread grid cells hold
grep "^unread:" "$out/windows.txt" > "$out/unread.txt"
if [ ! -s "$out/unread.txt" ]; then
    echo "drc_coverage: every grid cell was read"
    exit $status
fi
"$python" "$scripts/drc_unread_map.py" "$design" --cells "$out/unread.txt" > "$out/unread_map.txt" || status=1
cat "$out/unread_map.txt"

# The draws' grid comes from the window GDS and the map's from the DEF's DIEAREA, so they must agree
grid="[0-9]* columns of [0-9.]* um, [0-9]* rows of [0-9.]* um"
drawn=$(grep -o "$grid" "$out/windows.txt" | head -n 1)
mapped=$(grep -o "$grid" "$out/unread_map.txt" | head -n 1)
if [ -z "$drawn" ] || [ "$drawn" != "$mapped" ]; then
    echo "FAIL drc_coverage: the draws' grid ($drawn) is not the DEF's ($mapped)"
    status=1
fi
exit $status
