#!/usr/bin/env bash
# ============================================================================
# test_scan_shift.sh -- Scan shift check on a netlist with a broken chain
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/8_detail_place.v}
work=$root/build/scan_shift_broken
mkdir -p "$work"
[ -s "$netlist" ] || { echo "test_scan_shift: FAIL, no netlist at $netlist"; exit 1; }

# Two flops of chain 5
# Their scan inputs are swapped, which takes the flops between them out of the
# chain and shortens it. Plain net names keep the substitution simple.
python3 "$root/checks/scan_chains.py" "$netlist" --lengths "$work/lengths.txt" --members "$work/members.txt" > /dev/null
read -r first second < <(awk '$1 == 5 && $4 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ { if (!a && $2 >= 100) a = $4; else if (a && $2 >= 400) { print a, $4; exit } }' "$work/members.txt")
if [ -z "${second:-}" ]; then
    echo "test_scan_shift: FAIL, no pair of flops found on chain 5"
    exit 1
fi
sed -E "s/\.SI\($first\)/.SI(@SWAP@)/; s/\.SI\($second\)/.SI($first)/; s/\.SI\(@SWAP@\)/.SI($second)/" "$netlist" > "$work/broken.v"
echo "test_scan_shift: scan inputs $first and $second swapped on chain 5"

"$root/checks/scan_shift.sh" "$work/broken.v" "$work/run" | grep -E 'chain +5 |FAIL|CANNOT'
status=${PIPESTATUS[0]}
if [ "$status" -eq 1 ]; then
    echo "test_scan_shift: PASS"
    exit 0
fi
echo "test_scan_shift: FAIL, the broken chain gave exit $status, not 1"
exit 1
