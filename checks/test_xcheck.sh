#!/usr/bin/env bash
# ============================================================================
# test_xcheck.sh -- Unknown-output check on a run without reset
# ============================================================================

# XCHECK is the four-state command of tools/tools.mk that runs xcheck_tb. It
# takes plusargs after it.

set -u

: "${XCHECK:?XCHECK must hold the four-state simulation command}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/xcheck}
mkdir -p "$work"
log=$work/no_reset.log

# Without a reset the valid and ready registers start unknown, and the check
# must say so for the ports that the reset clears.
cd "$root"
timeout 300 $XCHECK +no_reset > "$log" 2>&1
status=$?
grep '^xcheck:' "$log" | tail -8

if [ "$status" -eq 0 ]; then
    echo "test_xcheck: FAIL, the run without reset passed"
    exit 1
fi
if ! grep -q '^xcheck: FAIL' "$log"; then
    tail -20 "$log"
    echo "test_xcheck: FAIL, the run without reset gave no verdict"
    exit 1
fi
for port in s_axis_tready m_axis_tvalid; do
    if ! grep -q "^xcheck: $port unknown" "$log"; then
        echo "test_xcheck: FAIL, $port was not found unknown without reset"
        exit 1
    fi
done
echo "test_xcheck: PASS"
