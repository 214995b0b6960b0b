# ==============================================================================
# prove_mutant_99.tcl -- gatesyn netlist of the mutated block
# ==============================================================================

# gatesyn tools/prove_mutant_99.tcl OUT_DIR "LIBERTY_FILES" FILE..

lassign $argv out_dir libraries
set rtl_files [lrange $argv 2 end]

# Registers are kept as written, so that eqcheck pairs them by name and only
# the mutated register is left to the search.
set_thread_count 4
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_liberty {*}$libraries
read_rtl -top readfield_oam {*}$rtl_files

synthesize -effort medium -stages $out_dir/stages

report_results
write_netlist -flat -paths $out_dir/mutant.v
