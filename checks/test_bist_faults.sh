#!/usr/bin/env bash
# ============================================================================
# test_bist_faults.sh -- BIST fail map check on wrong expectations
# ============================================================================

# SIMULATE is the bench command that checks/bist_faults.sh takes.

set -u

: "${SIMULATE:?SIMULATE must hold the bench command}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-build/bist_faults_bad}
cd "$root"
mkdir -p "$work" || { echo "test_bist_faults: FAIL, cannot make $work"; exit 1; }

# Cases
# Two faults where one is expected, a wrong bit for template 1, and one right
# case that must still pass beside them.
cases=$work.cases
cat > "$cases" << 'END'
u_counter_bank_7  7   u_counter_bank_7,u_session_0
u_template_1      18  u_template_1
u_result          20  u_result
END

checks/bist_faults.sh "$work" "$cases" > "$work.log" 2>&1
status=$?
grep '^bist_faults:' "$work.log"

if [ "$status" -ne 1 ]; then
    echo "test_bist_faults: FAIL, the wrong expectations gave exit $status, not 1"
    exit 1
fi
for expect in 'u_counter_bank_7 +0x000080 +0x010080 .*FAIL, wrong map' \
              'u_template_1 +0x040000 +0x080000 .*FAIL, wrong map' \
              'u_result +0x100000 +0x100000 .* pass$'; do
    if ! grep -qE "^bist_faults: $expect" "$work.log"; then
        echo "test_bist_faults: FAIL, no line matching '$expect'"
        exit 1
    fi
done
echo "test_bist_faults: PASS"
exit 0
