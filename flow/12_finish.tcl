# ==============================================================================
# 12_finish.tcl -- fill, final database, netlist and reports
# ==============================================================================

set ::clock_tree_built 1

source flow/load.tcl
load_stage 11_detail_route {slow fast}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers only, of every threshold voltage, since a gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to wires.
set fill_masters {}
foreach vt {R L SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supply_pins

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_stage 12_finish
write_verilog -remove_cells $fill_masters $results/12_finish.v
write_sdc $results/12_finish.sdc

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/12_finish.spef
read_spef $results/12_finish.spef
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals
