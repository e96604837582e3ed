#!/bin/sh
# Usage: scripts/patched_copy.sh FOLDER PATCH...
# A copy of the frozen sources with the patches applied in turn. A hunk that no longer applies
# fails the copy, unless it is on a document (.rst) of the copy, which no build or test reads:
# a locked patch keeps its hunks on documents that have been edited since, and those are left
# out and named.
set -e
folder=$1
shift
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl tb model tests "$folder"/
for patch in "$@"; do
    rejects=$(realpath -m "$folder/$(basename "$patch").rej")
    if ! patch -d "$folder" -p1 --no-backup-if-mismatch -s -r "$rejects" < "$patch" > "$folder/patch.log" 2>&1; then
        files=$(grep -E '^\+\+\+ ' "$rejects" 2>/dev/null | awk '{print $2}' | sort -u)
        if [ -z "$files" ] || echo "$files" | grep -qv '\.rst$'; then
            cat "$folder/patch.log"
            echo "patch $patch does not apply"
            exit 1
        fi
        echo "patch $patch: its hunks on $(echo $files) no longer apply and are left out of the copy"
    fi
done
rm -f "$folder/patch.log"
sha256sum "$@" > "$folder/applied"
