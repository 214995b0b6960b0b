# ==============================================================================
# 10_global_route.tcl -- global route and repair on routed estimates
# ==============================================================================

# The port budgets count from the mean clock arrival from here on.
set ::clock_tree_built 1

source flow/load.tcl
load_stage 9_cts {slow fast}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The M7 reservation stands in the database as obstructions, which the router
# honours on its own.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The macros' signal pins stand in one column on M4, and in the register files
# the M4 rails start 24 nm inside these 24 nm pins. A via dropped from an M5
# track onto such a pin has an M4 pad that reaches past the pin towards the
# rail, which the router cannot mend. Every M5 track that crosses a pin column
# is blocked over the macro, so the pins are reached along M4 from the channel.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_pitch
set half_width [expr {[$m5 getWidth] / 2}]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set column [$term getBBox]
        break
    }
    set box [$inst getBBox]
    set offset [expr {([$column xMin] - $track_origin) % $track_pitch}]
    set first  [expr {[$column xMin] + ($offset ? $track_pitch - $offset : 0)}]
    for {set centre $first} {$centre <= [$column xMax]} {incr centre $track_pitch} {
        odb::dbObstruction_create $block $m5 [expr {$centre - $half_width}] [$box yMin] \
            [expr {$centre + $half_width}] [$box yMax]
        incr blocked
    }
}
puts "route: $blocked M5 tracks blocked over macro pin columns"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $results/10_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design_rules
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
guide_bist_controllers
detailed_placement
global_route -end_incremental -congestion_report_file $results/10_congestion_repaired.rpt

check_placement -verbose
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals

save_stage 10_global_route
