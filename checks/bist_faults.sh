#!/usr/bin/env bash
# ============================================================================
# bist_faults.sh -- BIST fail map with one stuck macro at a time
# ============================================================================

# Usage: bist_faults.sh [WORK_DIR [CASES]]
# Exit 0 on pass, 1 on a wrong or missing map, 2 when a run cannot be made.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-build/bist_faults}
case_file=${2:-}
cd "$root"

cannot_run() {
    echo "bist_faults: CANNOT RUN, $1"
    exit 2
}

# SIMULATE is the bench command of tools/tools.mk with its plusargs and log
# left as $PLUSARGS and $LOG, so it runs through eval.
: "${SIMULATE:?SIMULATE must hold the bench command}"

# Cases
# A case is the instance, its bit in BIST_FAIL_MAP and the instances that
# +sram_fault names. CASES holds one case a line, for inputs with a wrong
# expectation. Without it every macro is tested alone.
cases=()
if [ -n "$case_file" ]; then
    [ -s "$case_file" ] || cannot_run "no cases in $case_file"
    while read -r instance bit faults; do
        [ -z "$instance" ] || [[ "$instance" == \#* ]] && continue
        cases+=("$instance $bit $faults")
    done < "$case_file"
else
    for bank in $(seq 0 15); do
        cases+=("u_counter_bank_$bank $bank u_counter_bank_$bank")
    done
    cases+=("u_session_0 16 u_session_0" "u_session_1 17 u_session_1")
    cases+=("u_template_0 18 u_template_0" "u_template_1 19 u_template_1")
    cases+=("u_result 20 u_result")
fi
[ "${#cases[@]}" -gt 0 ] || cannot_run "no cases"

rm -rf "$work" && mkdir -p "$work" || cannot_run "cannot make $work"
start=$(date +%s)
wrong=0
no_run=0

printf 'bist_faults: %-18s %-10s %-10s %7s  %s\n' instance expected seen cycles verdict

for entry in "${cases[@]}"; do
    read -r instance bit faults <<< "$entry"
    expected=$(printf '0x%06x' $((1 << bit)))
    if [ "$bit" -le 15 ]; then
        controller=0
    elif [ "$bit" -le 19 ]; then
        controller=1
    else
        controller=2
    fi

    # Run
    log=$work/$instance.log
    PLUSARGS="+test=faults +sram_fault=$faults"
    LOG=$log
    eval "timeout 300 $SIMULATE"
    status=$?

    # Map of every finished run
    # Each run that ends done must show exactly the expected bit once its
    # controller has run, and an empty map before. The test makes the five
    # runs listed in required.
    result=$(awk -v expected="$expected" -v controller="$controller" '
        BEGIN {
            required = "config/111 config/001 config/010 config/100 pin/111"
            seen = "none"
            cycles = "-"
            tested = 0
            wrong = 0
        }
        /^BIST run: / && / end=done / {
            for (i = 3; i <= NF; i++) {
                split($i, field, "=")
                value[field[1]] = field[2]
            }
            runs[value["start"] "/" value["controllers"]] = 1
            if (substr(value["controllers"], 3 - controller, 1) == "1") {
                tested = 1
                if (value["controllers"] == sprintf("%03d", 10 ^ controller))
                    cycles = value["cycles"]
            }
            map = value["fail_map"]
            if (map != (tested ? expected : "0x000000")) {
                if (!wrong)
                    seen = map
                wrong = 1
            } else if (!wrong)
                seen = map
        }
        END {
            count = split(required, names, " ")
            for (i = 1; i <= count; i++)
                if (!(names[i] in runs))
                    missing = missing " " names[i]
            print seen, cycles, wrong, (missing == "" ? "-" : substr(missing, 2))
        }' "$log")
    read -r seen cycles map_wrong missing <<< "$result"

    # Verdict
    if [ "$status" -ne 0 ]; then
        verdict="NO RUN, simulator exit $status"
        no_run=$((no_run + 1))
    elif ! grep -qE '^BENCH (PASS|FAIL)$' "$log"; then
        verdict="NO RUN, no bench verdict"
        no_run=$((no_run + 1))
    elif grep -qx 'BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
        verdict="FAIL, the bench failed"
        wrong=$((wrong + 1))
    elif [ "$missing" != "-" ]; then
        verdict="FAIL, no finished run ${missing// /, }"
        wrong=$((wrong + 1))
    elif [ "$map_wrong" -ne 0 ]; then
        verdict="FAIL, wrong map"
        wrong=$((wrong + 1))
    else
        verdict=pass
    fi
    printf 'bist_faults: %-18s %-10s %-10s %7s  %s\n' "$instance" "$expected" "$seen" "$cycles" "$verdict"
    if [[ "$verdict" == NO* ]]; then
        tail -5 "$log" | sed 's/^/    /'
    elif [ "$verdict" != pass ]; then
        grep -E '^(BIST run|ERROR|BENCH)' "$log" | head -12 | sed 's/^/    /'
    fi
done

echo "bist_faults: ${#cases[@]} runs in $(($(date +%s) - start)) s"
if [ "$no_run" -gt 0 ]; then
    cannot_run "$no_run of ${#cases[@]} runs ended with a simulator error or no bench verdict"
fi
if [ "$wrong" -gt 0 ]; then
    echo "bist_faults: FAIL, $wrong of ${#cases[@]} macros with a wrong or missing map"
    exit 1
fi
echo "bist_faults: PASS, each of ${#cases[@]} macros alone in the map"
exit 0
