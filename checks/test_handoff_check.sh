#!/usr/bin/env bash
# ============================================================================
# test_handoff_check.sh -- hand-off checks on a covered stripe and a bad pin
# ============================================================================

# Usage: test_handoff_check.sh [HANDOFF_DIR [DEF]]
# LAYOUT is the layout command of tools/tools.mk.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(cd "${1:-$root/build/handoff}" && pwd)
def=$(readlink -f "${2:-$root/build/flow/13_eco.def}")
scratch=$(mktemp -d "${TMPDIR:-/tmp}/handoff_check.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
failures=0

: "${LAYOUT:?LAYOUT must hold the layout command}"

lef=$handoff/readfield_oam.lef
if [ ! -s "$lef" ] || [ ! -s "$def" ]; then
    echo "test_handoff_check: FAIL, no abstract at $lef or no DEF at $def"
    exit 1
fi

# expect NAME LEF CODE MESSAGE
expect() {
    local name=$1 abstract=$2 code=$3 message=$4
    local log=$scratch/$name.log
    (cd "$root" && CHECK_LEF=$abstract CHECK_DEF=$def timeout 300 $LAYOUT flow/check_handoff.tcl) > "$log" 2>&1
    local result=$?
    if [ "$result" -eq 0 ] && [ "$code" -ne 0 ]; then
        echo "$name: the check passed, expected a failure"
        failures=$((failures + 1))
    elif [ "$result" -ne 0 ] && [ "$code" -eq 0 ]; then
        echo "$name: the check failed with exit $result"
        grep '^FAIL' "$log" || tail -5 "$log"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$log"; then
        echo "$name: exit $result without '$message'"
        tail -5 "$log"
        failures=$((failures + 1))
    else
        echo "$name: exit $result, $(grep -m1 -- "$message" "$log" | cut -c1-110)"
    fi
}

# edited NAME writes the abstract with the edit of tests/cases/NAME.sed. An
# edit that changes nothing leaves a passing abstract, which its case reports.
edited() {
    sed -f "$root/tests/cases/$1.sed" "$lef" > "$scratch/$1.lef"
    cmp -s "$lef" "$scratch/$1.lef" && echo "$1: the edit changed nothing in $lef" >&2
    echo "$scratch/$1.lef"
}

# Abstract
expect good "$lef" 0 '^handoff check: all passed'
expect stripe_covered "$(edited handoff_stripe_covered)" 1 '^FAIL  M7 obstructions cover 1 of'
expect pin_layer "$(edited handoff_pin_layer)" 1 '^FAIL .*clk shapes differ'

# Models of the test modes
# A functional model offered as the shift model times its ports as func does.
python3 "$root/checks/model_modes.py" "$handoff/readfield_oam_slow.lib" \
    shift="$handoff/readfield_oam_slow.lib" > "$scratch/models.log" 2>&1
result=$?
if [ "$result" -ne 1 ] || ! grep -q '^model_modes: FAIL, shift' "$scratch/models.log"; then
    echo "model_copy: exit $result, expected a failure"
    tail -5 "$scratch/models.log"
    failures=$((failures + 1))
else
    echo "model_copy: exit $result, $(grep -m1 '^model_modes: FAIL' "$scratch/models.log")"
fi

# A shift model in which scan_en carries no check, as when shift holds it
# constant, stands in as the BIST model.
python3 "$root/checks/model_modes.py" --timed shift:scan_en "$handoff/readfield_oam_slow.lib" \
    shift="$handoff/readfield_oam_bist_slow.lib" > "$scratch/scan_en.log" 2>&1
result=$?
if [ "$result" -ne 1 ] || ! grep -q '^model_modes: FAIL, shift: scan_en has no' "$scratch/scan_en.log"; then
    echo "scan_en_untimed: exit $result, expected a failure"
    tail -5 "$scratch/scan_en.log"
    failures=$((failures + 1))
else
    echo "scan_en_untimed: exit $result, $(grep -m1 '^model_modes: FAIL' "$scratch/scan_en.log")"
fi

if [ "$failures" -ne 0 ]; then
    echo "test_handoff_check: FAIL, $failures cases"
    exit 1
fi
echo "test_handoff_check: PASS"
