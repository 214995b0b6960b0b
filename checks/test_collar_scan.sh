#!/usr/bin/env bash
# ============================================================================
# test_collar_scan.sh -- Collar test-mode bypass, good and stuck leg
# ============================================================================

# SIMULATOR builds a testbench from Verilog files: it is given the top module,
# an output folder and the files, and leaves the executable obj/collar_scan_tb.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/collar_scan.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
sequential=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

run() {
    local folder=$1 mux=$2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module collar_scan_tb \
        -Mdir "$folder" -o collar_scan_tb \
        "$mux" "$root/rtl/rfo_clock_gate.sv" "$root/rtl/rfo_sram_counter_bank.sv" "$root/rtl/models/fakeregfile_128x64.v" \
        "$root/tests/collar/collar_scan_tb.sv" -v "$cells" -v "$sequential" > "$folder.build.log" 2>&1 || { tail -20 "$folder.build.log" >&2; return 2; }
    "$folder/collar_scan_tb" | grep 'collar_scan:'
}

# Good collar
good=$(run "$scratch/good" "$root/rtl/rfo_collar_mux.sv")
echo "good collar: $good"

# Functional leg of write-data bit 20 stuck at 0
sed 's/\.B1 (primary\[index\]),/.B1 ((index == 20 \&\& WIDTH == 64) ? 1'"'"'b0 : primary[index]),/' \
    "$root/rtl/rfo_collar_mux.sv" > "$scratch/stuck_mux.sv"
if cmp -s "$root/rtl/rfo_collar_mux.sv" "$scratch/stuck_mux.sv"; then
    echo "test_collar_scan: FAIL, the stuck leg was not planted"
    exit 1
fi
stuck=$(run "$scratch/stuck" "$scratch/stuck_mux.sv")
echo "stuck leg:   $stuck"

if [ "$good" = "collar_scan: PASS" ] && [[ "$stuck" == "collar_scan: FAIL"* ]]; then
    echo "test_collar_scan: PASS"
    exit 0
fi
echo "test_collar_scan: FAIL"
exit 1
