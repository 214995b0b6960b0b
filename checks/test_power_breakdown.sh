#!/usr/bin/env bash
# ============================================================================
# test_power_breakdown.sh -- the power breakdown fails on bad inputs
# ============================================================================

# Usage: test_power_breakdown.sh SIGNOFF_DIR NETLIST
#
# Runs checks/power_breakdown.py on copies of the sign-off folder's inputs with
# one fault each: an instances.tsv cut in a line or after one, a missing
# report.json, and one macro's power doubled so that the totals no longer add
# up. Each must fail with its message and exit code (2 for an input that
# cannot be read, 1 for totals that do not add up).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
signoff=${1:?usage: test_power_breakdown.sh SIGNOFF_DIR NETLIST}
netlist=${2:?usage: test_power_breakdown.sh SIGNOFF_DIR NETLIST}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/power_breakdown.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# A copy of the folder: links to every input but the one that is changed.
copy() {
    rm -rf "$scratch/run" && mkdir -p "$scratch/run/power" "$scratch/run/activity"
    ln -s "$signoff/report.json" "$scratch/run/report.json"
    ln -s "$signoff/activity/activity.tcl" "$scratch/run/activity/activity.tcl"
    for file in "$signoff"/power/*; do
        ln -s "$file" "$scratch/run/power/$(basename "$file")"
    done
}

failed=0
expect() {
    local name=$1 code=$2 pattern=$3
    python3 "$root/checks/power_breakdown.py" --signoff "$scratch/run" --netlist "$netlist" --run test --limits "$root/signoff/readfield_oam.limits.toml" > /dev/null 2> "$scratch/$name.err"
    local status=$?
    sed 's/^/    /' "$scratch/$name.err"
    if [ "$status" -ne "$code" ] || ! grep -q "$pattern" "$scratch/$name.err"; then
        echo "test_power_breakdown: FAIL, $name gave exit $status, not $code with '$pattern'"
        failed=1
    else
        echo "test_power_breakdown: $name fails as it must (exit $status)"
    fi
}

# A table cut in the middle of a line
copy
rm "$scratch/run/power/instances.tsv"
head -c 20000000 "$signoff/power/instances.tsv" > "$scratch/run/power/instances.tsv"
expect truncated 2 "CANNOT RUN.*instances.tsv line"

# A table that ends early at the end of a line
copy
rm "$scratch/run/power/instances.tsv"
head -n 300000 "$signoff/power/instances.tsv" > "$scratch/run/power/instances.tsv"
expect short 2 "CANNOT RUN.*have no power in instances.tsv"

# No report
copy
rm "$scratch/run/report.json"
expect missing 2 "CANNOT RUN, missing file"

# One counter bank macro at twice its power
copy
rm "$scratch/run/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "u_memories/u_counter_bank_3/u_macro" { $3 *= 2; $6 = $3 + $4 + $5 } { print }' \
    "$signoff/power/instances.tsv" > "$scratch/run/power/instances.tsv"
expect doubled 1 "FAIL, internal power"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "test_power_breakdown: PASS"
