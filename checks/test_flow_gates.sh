#!/usr/bin/env bash
# ============================================================================
# test_flow_gates.sh -- flow gates on good and bad inputs
# ============================================================================

# Each case runs one stage in a scratch copy of flow/ and constraints/, from
# the saved database of the stage before it, so build/flow is never written.
# LAYOUT is the layout command of tools/tools.mk.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
saved=$(cd "$root/build/flow" && pwd -P)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/flow_gates.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
failures=0

: "${LAYOUT:?LAYOUT must hold the layout command}"

# expect NAME STAGE INPUT CODE MESSAGE [EDIT..]
expect() {
    local name=$1 stage=$2 input=$3 code=$4 message=$5
    shift 5
    local folder=$scratch/$name
    mkdir -p "$folder/build/flow"
    cp -r "$root/flow" "$root/constraints" "$folder/"
    ln -s "$(cd "$root/build/synth" && pwd -P)" "$folder/build/synth"
    if [ ! -f "$saved/$input.odb" ]; then
        echo "$name: no saved $input.odb"
        failures=$((failures + 1))
        return
    fi
    ln -s "$saved/$input.odb" "$folder/build/flow/$input.odb"

    local edit
    for edit in "$@"; do
        (cd "$folder" && eval "$edit")
    done

    local log=$folder/$stage.log
    (cd "$folder" && timeout 240 $LAYOUT "flow/$stage.tcl") > "$log" 2>&1
    local result=$?
    if [ "$result" -eq 0 ] && [ "$code" -ne 0 ]; then
        echo "$name: $stage passed, expected a failure"
        failures=$((failures + 1))
    elif [ "$result" -ne 0 ] && [ "$code" -eq 0 ]; then
        echo "$name: $stage failed with exit $result"
        tail -5 "$log"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$log"; then
        echo "$name: $stage exit $result without '$message'"
        tail -5 "$log"
        failures=$((failures + 1))
    else
        echo "$name: $stage exit $result, $(grep -m1 -- "$message" "$log" | cut -c1-110)"
    fi
    rm -rf "$folder/build/flow"
}

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------

expect good_macros 2_macros 1_floorplan 0 "gate: 21 macros legal"
expect good_grid   4_grid   3_pins      0 "gate: .* supply pins on VDD and VSS"
expect good_modes  7_scan_stitch 6_global_place 0 "gate: every endpoint constrained in 3 modes"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

expect unmatched_port 2_macros 1_floorplan 1 "match nothing" \
    "cat '$cases/gate_unmatched_port.sdc' >> constraints/readfield_oam.func.sdc"
expect free_endpoint 7_scan_stitch 6_global_place 1 "unconstrained endpoints or unclocked registers in mode func" \
    "cat '$cases/gate_free_endpoint.sdc' >> constraints/readfield_oam.func.sdc"
expect macro_overlap 2_macros 1_floorplan 1 "overlaps" \
    "sed -i '/^check_macros\$/i source $cases/gate_macro_overlap.tcl' flow/2_macros.tcl"
expect supply_left_out 4_grid 3_pins 1 "supply pins not on VDD or VSS" \
    "sed -i -f '$cases/gate_supply_left_out.sed' flow/4_grid.tcl"
expect grid_unreached 4_grid 3_pins 1 "is not joined to its grid" \
    "sed -i '/^check_grid\$/i source $cases/gate_grid_unreached.tcl' flow/4_grid.tcl"

if [ "$failures" -ne 0 ]; then
    echo "test_flow_gates: FAIL"
    exit 1
fi
echo "test_flow_gates: PASS"
