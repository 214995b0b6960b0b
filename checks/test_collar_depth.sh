#!/usr/bin/env bash
# ============================================================================
# test_collar_depth.sh -- Collar depth check on its two cases
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../tests/cases
failures=0

expect() {
    local code=$1
    local netlist=$2
    shift 2
    "$here/collar_depth.py" "$netlist" "$@"
    local result=$?
    if [ "$result" -ne "$code" ]; then
        echo "$(basename "$netlist"): exit $result, expected $code"
        failures=$((failures + 1))
    fi
}

expect 1 "$cases/collar_depth_bad.v"
expect 0 "$cases/collar_depth_good.v"
expect 1 "$cases/collar_depth_repaired.v"
expect 0 "$cases/collar_depth_repaired.v" --repair 'hold[0-9]+'
expect 1 "$cases/collar_depth_buffered.v" --repair 'hold[0-9]+'

if [ "$failures" -ne 0 ]; then
    echo "test_collar_depth: FAIL"
    exit 1
fi
echo "test_collar_depth: PASS"
