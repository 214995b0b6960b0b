#!/usr/bin/env bash
# ============================================================================
# prove_mutant_99.sh -- eqcheck proof of mutant 99 against the RTL
# ============================================================================

# Usage: prove_mutant_99.sh WORK_DIR "LIBERTY_FILES" RTL_FILES..
# Exit 0 only when eqcheck proves the designs equal.

set -u

[ $# -ge 3 ] || { echo "usage: prove_mutant_99.sh WORK_DIR \"LIBERTY_FILES\" RTL_FILES.."; exit 2; }

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the work folder is resolved and every input goes into in/.
work=$(readlink -f "$1")
read -r -a libraries <<< "$2"
shift 2
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
rtl=("$@")

cannot_run() {
    echo "prove_mutant_99: CANNOT RUN, $1"
    exit 2
}

rm -rf "$work" && mkdir -p "$work/in" "$work/rtl" || cannot_run "cannot make $work"
start=$(date +%s)

# Mutated configuration block
config=
for file in "${rtl[@]}"; do
    [ "$(basename "$file")" = rfo_config.sv ] && config=$file
done
[ -n "$config" ] || cannot_run "rfo_config.sv is not among the RTL files"

# The mutant loads rs_cmd_wdata while start_memory is low and leaves the other
# fields of the block on the start, so the statement moves to a block of its own.
mutated=$work/rtl/rfo_config.sv
matches=$(grep -c '^ *rs_cmd_wdata <= ' "$config")
[ "$matches" -eq 1 ] || cannot_run "$matches assignments of rs_cmd_wdata in $config, 1 expected"
line=$(grep -n '^ *rs_cmd_wdata <= ' "$config" | cut -d: -f1)
statement=$(sed -n "${line}p" "$config" | sed 's/^ *//')
sed "${line}d" "$config" | sed "/^endmodule/i\\
  always_ff @(posedge clk) begin\\
    if (!start_memory) begin\\
      $statement\\
    end\\
  end\\
" > "$mutated"
grep -q '^    if (!start_memory) begin' "$mutated" || cannot_run "the mutation was not planted"

mutant_rtl=()
for file in "${rtl[@]}"; do
    [ "$file" = "$config" ] && mutant_rtl+=("$mutated") || mutant_rtl+=("$file")
done

# Reference of the RTL
gatesyn ref --top readfield_oam "${library_flags[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; cannot_run "no reference"; }

# Netlist of the mutant
gatesyn "$(dirname "$0")/prove_mutant_99.tcl" "$work/in" "${libraries[*]}" "${mutant_rtl[@]}" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; cannot_run "no netlist of the mutant"; }
grep 'FLOW-040' "$work/synth.log"

# Job
# Both designs start from the reset, held for 4 ticks so that it passes the
# two synchronizer stages at the pin. Registers without a reset power up alike
# in both, which needs golden_x free. Functional mode holds scan_en and scan_mode.
threads=4
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'readfield_oam'
verilog_design2_top: 'readfield_oam'
liberty_files: [${quoted%, }]
mode:            reset
reset:           {rst_n: 0}
reset_cycles:    4
unset_registers: coupled
golden_x:        free
coarse_cells:    true
clock:           ['clk']
constants:       {scan_en: 0, scan_mode: 0}
hints:           ['in/stages']
threads:         $threads
budget_wall_s:   1800
report_json:     report.json
log_file:        eqcheck.log
EOF

# Proof
proof_start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
grep -h -m 1 'Verdict' "$work/eqcheck.out" || tail -20 "$work/eqcheck.out"
echo "prove_mutant_99: exit $status, proof $(( $(date +%s) - proof_start )) s, total $(( $(date +%s) - start )) s"
exit $status
