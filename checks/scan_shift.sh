#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh -- Shift simulation through every scan chain
# ============================================================================

# Usage: scan_shift.sh [NETLIST [WORK_DIR]]
# Exit 0 on pass, 1 on a chain fault, 2 when the simulation cannot run.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/8_detail_place.v}
work=${2:-$root/build/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

cannot_run() {
    echo "scan_shift: CANNOT RUN, $1"
    exit 2
}

[ -s "$netlist" ] || cannot_run "no netlist at $netlist"
rm -rf "$work" && mkdir -p "$work" || cannot_run "cannot make $work"
start=$(date +%s)

# Netlist copy
# The platform has behavioural models of the RVT cells only. The LVT and SLVT
# cells have the same functions, so the copy names them as RVT cells.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v" || cannot_run "cannot copy $netlist"

# Chain lengths
# SCAN_LENGTHS names the chain lengths that an ECO left, where the chains are
# no longer equal strips.
python3 "$root/checks/scan_chains.py" "$work/netlist.v" --lengths "$work/lengths.txt" --members "$work/members.txt" \
    ${SCAN_LENGTHS:+--expected "$SCAN_LENGTHS"}
trace=$?
[ "$trace" -le 1 ] || cannot_run "the netlist could not be traced"

# Build
# SIMULATE is the gate-level simulation command of tools/tools.mk. It is
# given the files, the cell libraries (-v) and the top, then the plusargs.
: "${SIMULATE:?SIMULATE must hold the gate-level simulation command}"

models=()
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells/empty.v"; do
    [ -f "$file" ] || cannot_run "no cell models in $cells"
    models+=(-v "$file")
done

timeout 900 $SIMULATE "$root/tests/scan/scan_shift_tb.sv" "$work/netlist.v" "$root"/rtl/models/*.v \
    "${models[@]}" --top scan_shift_tb +lengths="$work/lengths.txt" > "$work/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$work/sim.log"
verdict=$(grep -E '^scan_shift: (PASS|FAIL)' "$work/sim.log" | tail -1)
echo "scan_shift: simulation $(($(date +%s) - start)) s"

if [ -z "$verdict" ] || { [ "$status" -ne 0 ] && [[ "$verdict" == *PASS* ]]; }; then
    tail -20 "$work/sim.log"
    cannot_run "the simulation ended with status $status and no verdict"
fi
if [[ "$verdict" == *PASS* ]] && [ "$trace" -eq 0 ]; then
    echo "scan_shift: PASS"
    exit 0
fi
echo "scan_shift: FAIL"
exit 1
