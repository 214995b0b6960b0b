# ==============================================================================
# 13_eco.tcl -- hold, slew and capacitance repair on the routed block
# ==============================================================================

set ::clock_tree_built 1

source flow/load.tcl
load_stage 12_finish {slow fast}

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

read_spef $results/12_finish.spef
report_corners
report_check_types -max_slew -max_capacitance -max_fanout

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair only mends ends that miss on extracted wires. The earlier stages
# keep a hold margin, so a clean route leaves this stage nothing to do.
# Only new and resized cells may move. Every other cell is locked around the
# legalization and released after it.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design_rules
repair_timing -hold -hold_margin 0 -hold_missed_only

set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
puts "eco: $changed cells new or resized"
guide_bist_controllers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/13_route_drc.rpt -verbose 1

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

save_stage 13_eco
write_verilog -remove_cells $fill_masters $results/13_eco.v

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/13_eco.spef
read_spef $results/13_eco.spef
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_arrivals
