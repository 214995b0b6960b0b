#!/usr/bin/env bash
# ============================================================================
# test_flowcheck.sh -- floorplan check on a turned bank, moved controller
# ============================================================================

# LAYOUT is the layout command of tools/tools.mk.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/flowcheck.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

: "${LAYOUT:?LAYOUT must hold the layout command}"

# Each case is a copy of the placed DEF with one fault, and the FAIL line that
# it must raise.
placed=$root/build/flow/8_detail_place.def
cd "$root"
failed=0

run_case() {
    local name=$1 expected=$2 def=$3
    if cmp -s "$placed" "$def"; then
        echo "test_flowcheck: FAIL, case $name changed nothing in $placed"
        failed=1
        return
    fi
    CHECK_DEF=$def timeout 300 $LAYOUT flow/check_floorplan.tcl > "$scratch/$name.log" 2>&1
    local result=$?
    grep '^FAIL' "$scratch/$name.log"
    if [ "$result" -eq 0 ] || ! grep -q "^FAIL  $expected" "$scratch/$name.log"; then
        echo "test_flowcheck: FAIL, case $name did not fail on '$expected'"
        failed=1
    fi
}

# Counter bank 1 stands in R0, which DEF writes as N.
sed -E '/u_counter_bank_1\\\/u_macro fakeregfile/s/\) N ;/) S ;/' "$placed" > "$scratch/turned.def"
run_case turned "u_memories/u_counter_bank_1/u_macro faces" "$scratch/turned.def"

# The result store's controller moves 120 um north, into the middle band.
awk '/u_memories\\\/u_bist_results\\\// && match($0, /PLACED \( [0-9]+ [0-9]+ \)/) {
         split(substr($0, RSTART, RLENGTH), field, " ")
         $0 = substr($0, 1, RSTART - 1) "PLACED ( " field[3] " " field[4] + 120000 " )" substr($0, RSTART + RLENGTH)
     }
     { print }' "$placed" > "$scratch/moved.def"
run_case moved "u_bist_results:" "$scratch/moved.def"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "test_flowcheck: PASS"
