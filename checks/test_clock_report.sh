#!/usr/bin/env bash
# ============================================================================
# test_clock_report.sh -- clock tree report refuses bad inputs
# ============================================================================

# LAYOUT is the layout command of tools/tools.mk. CLOCK_STAGE, if set, names
# the stage that the report loads.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/clock_report.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

: "${LAYOUT:?LAYOUT must hold the layout command}"

cd "$root"
failures=0

# The report must exit non-zero with its own message for each bad input.
refused() {
    local label=$1 message=$2
    shift 2
    env "$@" CLOCK_REPORT_DIR="$scratch" FLOW_THREADS=4 \
        timeout 600 $LAYOUT flow/report_clock_tree.tcl > "$scratch/$label.log" 2>&1
    local result=$?
    if [ "$result" -ne 0 ] && grep -q "clocktree: .*$message" "$scratch/$label.log"; then
        echo "test_clock_report: $label refused (exit $result)"
    else
        echo "test_clock_report: FAIL, $label gave exit $result"
        tail -5 "$scratch/$label.log"
        failures=$((failures + 1))
    fi
}

refused missing_spef "SPEF file .* does not exist" CLOCK_SPEF="$scratch/missing.spef"
refused unknown_corner "no corner nominal" CLOCK_CORNER=nominal
refused unknown_clock "no clock clk_core" CLOCK_NAME=clk_core

if [ "$failures" -ne 0 ]; then
    echo "test_clock_report: FAIL, $failures bad inputs passed"
    exit 1
fi
echo "test_clock_report: PASS"
