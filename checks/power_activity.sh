#!/usr/bin/env bash
# ============================================================================
# power_activity.sh -- macro accesses and register loads in the workload run
# ============================================================================

# power_activity.sh WORK_DIR NETLIST [REVISION [SIGNOFF_DIR]]
#
# REVISION is a commit, or "worktree" for rtl/ and tb/ as they stand. SIMULATE
# is the bench command of tools/tools.mk with its sources and log left as
# $SOURCES and $LOG. Exit 1 when the bench fails or the counts disagree with
# the gate-level activity, 2 when the run cannot be made.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cannot_run() {
    echo "power_activity: CANNOT RUN, $1"
    exit 2
}

: "${SIMULATE:?SIMULATE must hold the bench command}"
[ $# -ge 2 ] || cannot_run "usage: power_activity.sh WORK_DIR NETLIST [REVISION [SIGNOFF_DIR]]"
work=$(mkdir -p "$1" && cd "$1" && pwd) || cannot_run "cannot make $1"
netlist=$2
revision=${3:-f95b0d2}
signoff=${4:-}
[ -s "$netlist" ] || cannot_run "no netlist $netlist"

# Sources
# The RTL and bench of the revision go to WORK_DIR/src, in the order of the
# Makefile's RTL and the bench files of design.json, with the monitor last.
src=$work/src
rm -rf "$src" && mkdir -p "$src" || cannot_run "cannot make $src"
if [ "$revision" = worktree ]; then
    cp -r rtl tb design.json "$src"/ || cannot_run "cannot copy rtl, tb and design.json"
else
    git archive "$revision" rtl tb design.json | tar -x -C "$src" || cannot_run "no rtl, tb and design.json at $revision"
fi
python3 checks/power_activity.py monitor --netlist "$netlist" --out "$src/power_monitor.sv" || exit 2
cd "$src"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || cannot_run "no bench files in design.json"
SOURCES="rtl/rfo_pkg.sv $(ls rtl/*.sv | grep -vx rtl/rfo_pkg.sv | LC_ALL=C sort | tr '\n' ' ')$(ls rtl/models/*.v | tr '\n' ' ')$bench power_monitor.sv"
LOG=$work/workload.log

# Run
start=$(date +%s.%N)
eval "$SIMULATE"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
cd "$root"
printf 'power_activity: simulation of %s in %.1f s, exit %d, log %s\n' "$revision" "$seconds" "$status" "$LOG"
grep -E "^(workload: |BENCH )" "$LOG" | sed "s/^/    /"
[ "$status" -eq 0 ] || cannot_run "the simulator ended with exit $status"
grep -qx 'BENCH PASS' "$LOG" || { echo "power_activity: FAIL, the bench did not pass"; exit 1; }

# Tables
options=()
if [ -n "$signoff" ]; then
    options+=(--activity "$signoff/activity/activity.tcl")
    [ -s "$work/flop_groups.tsv" ] && options+=(--flop-groups "$work/flop_groups.tsv")
fi
python3 checks/power_activity.py tables --log "$LOG" "${options[@]}" > "$work/activity.rst"
status=$?
echo "power_activity: tables in $work/activity.rst"
exit $status
