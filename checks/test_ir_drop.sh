#!/usr/bin/env bash
# ============================================================================
# test_ir_drop.sh -- IR drop check on counter banks at ten times their power
# ============================================================================

# LAYOUT is the layout command of tools/tools.mk. IR_POWER names the instance
# power report that the check reads.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/ir_drop.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

: "${LAYOUT:?LAYOUT must hold the layout command}"

cd "$root"
IR_COUNTER_MW=20 timeout 600 $LAYOUT flow/ir_drop.tcl > "$scratch/check.log" 2>&1
result=$?
grep '^ir:' "$scratch/check.log"
if [ "$result" -eq 0 ] || ! grep -q '^ir: FAIL' "$scratch/check.log"; then
    echo "test_ir_drop: FAIL, the check passed counter banks of 20 mW"
    exit 1
fi
echo "test_ir_drop: PASS"
