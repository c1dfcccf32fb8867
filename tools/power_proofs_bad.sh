#!/usr/bin/env bash
# each broken release 1.7 unit of tests/cases/power_proof_*.patch must be found to differ: usage power_proofs_bad.sh BASE_RTL NEW_RTL FOLDER
set -euo pipefail

base=$(realpath "$1")
new=$(realpath "$2")
folder=$(realpath -m "$3")
tools=$(dirname "$(realpath "$0")")
cases=$(realpath "$tools/../tests/cases")

status=0
for case in "$cases"/power_proof_*.patch; do
    name=$(basename "$case" .patch)
    unit=$(sed -n 's#^+++ b/rtl/\(.*\)\.v$#\1#p' "$case" | head -1)
    rm -rf "$folder/$name"
    mkdir -p "$folder/$name/rtl"
    cp "$new"/*.v "$folder/$name/rtl/"
    patch --quiet --no-backup-if-mismatch -p1 -d "$folder/$name" < "$case"
    result=$("$tools/power_proofs.sh" "$base" "$folder/$name/rtl" "$folder/$name/proofs" "$unit" 2>&1 || true)
    if echo "$result" | grep -q "^FAIL $unit: release 1.7 differs"; then
        echo "PASS $name: found to differ"
    else
        echo "FAIL $name: not found to differ"
        echo "$result" | sed 's/^/  /'
        status=1
    fi
done
exit $status
