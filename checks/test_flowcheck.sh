#!/usr/bin/env bash
# ============================================================================
# test_flowcheck.sh -- floorplan check on a turned counter bank
# ============================================================================

# LAYOUT is the layout command of tools/tools.mk.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/flowcheck.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

: "${LAYOUT:?LAYOUT must hold the layout command}"

# Counter bank 1 stands in R0, which DEF writes as N.
placed=$root/build/flow/8_detail_place.def
turned=$scratch/turned.def
sed -E '/u_counter_bank_1\\\/u_macro fakeregfile/s/\) N ;/) S ;/' "$placed" > "$turned"
if cmp -s "$placed" "$turned"; then
    echo "test_flowcheck: FAIL, counter bank 1 not found in $placed"
    exit 1
fi

cd "$root"
CHECK_DEF=$turned timeout 300 $LAYOUT flow/check_floorplan.tcl > "$scratch/check.log" 2>&1
result=$?
grep '^FAIL' "$scratch/check.log"
if [ "$result" -eq 0 ]; then
    echo "test_flowcheck: FAIL, the check passed a turned macro"
    exit 1
fi
echo "test_flowcheck: PASS"
