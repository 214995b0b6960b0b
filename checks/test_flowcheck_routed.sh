#!/usr/bin/env bash
# ============================================================================
# test_flowcheck_routed.sh -- floorplan check on a wire in the M7 reservation
# ============================================================================

# LAYOUT is the layout command of tools/tools.mk.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/flowcheck.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

: "${LAYOUT:?LAYOUT must hold the layout command}"

# The first routed M7 segment moves to x = 19.0 um, inside the first reserved
# stripe, which spans about 15.0 to 23.1 um.
routed=${1:-$root/build/flow/12_finish.def}
moved=$scratch/moved.def
awk '!done && /^ *NEW M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 19000 "); done = 1 } { print }' \
    "$routed" > "$moved"
if cmp -s "$routed" "$moved"; then
    echo "test_flowcheck_routed: FAIL, no vertical M7 segment found in $routed"
    exit 1
fi

cd "$root"
CHECK_DEF=$moved timeout 300 $LAYOUT flow/check_floorplan.tcl > "$scratch/check.log" 2>&1
result=$?
grep '^FAIL' "$scratch/check.log"
if [ "$result" -eq 0 ] || ! grep -q '^FAIL .*inside the reserved stripes' "$scratch/check.log"; then
    echo "test_flowcheck_routed: FAIL, the check passed a wire in the M7 reservation"
    exit 1
fi
echo "test_flowcheck_routed: PASS"
