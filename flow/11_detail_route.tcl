# ==============================================================================
# 11_detail_route.tcl -- detailed route on the global guides
# ==============================================================================

set ::clock_tree_built 1

source flow/load.tcl
load_stage 10_global_route {slow fast}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/11_route_drc.rpt -verbose 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 11_detail_route

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_detail_route.spef
read_spef $results/11_detail_route.spef
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals
