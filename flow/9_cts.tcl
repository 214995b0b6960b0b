# ==============================================================================
# 9_cts.tcl -- clock tree, timing repair at both corners
# ==============================================================================

source flow/load.tcl
load_stage 8_detail_place {slow fast}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Clock wires are estimated with M5's values in place of the platform's mean
# of 51 ohm/um, which overstates the tree's delay. LVT buffers keep the
# insertion delay short.
#
# The tree builder balances each gated branch, a macro's included, against the
# free tree from where global placement left the gate. Moving the register
# gates to the centre of their sinks first raised the insertion delay by about
# 40 ps at SS for no less skew, so the gates stay where they are.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 30 -apply_ndr none
repair_clock_nets

# ------------------------------------------------------------------------------
# Gated nets
# ------------------------------------------------------------------------------

# The tree builder may leave a gate with a few registers and no buffer. Such a
# gated net gets a buffer at the centre of its sinks, and the gate moves up to
# the net ahead of the tree buffer that drove it, so that its registers keep
# the depth of their neighbours. A tree buffer left without a load goes.
proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gated_sinks {gate} {
    set sinks {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend sinks $term }
    }
    return $sinks
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set buffered 0
foreach inst $gates {
    set names {}
    set x 0
    set y 0
    set tree 0
    foreach term [gated_sinks $inst] {
        set master [[$term getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            set tree 1
            continue
        }
        lappend names [plain_name [[$term getInst] getName]]/[[$term getMTerm] getName]
        lassign [pin_centre $term] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    if {$tree || ![llength $names]} continue
    set clock_pin [$inst findITerm CLK]
    set lower [$clock_pin getNet]
    set driver [$lower getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set upper [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        if {[llength [$lower getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $lower
        }
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $names]}]] [ord::dbu_to_microns [expr {$y / [llength $names]}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $names] -location $location \
        -buffer_name gated_clock -net_name gated_clock
    incr buffered
}
puts "cts: $buffered gated nets without a buffer given one"
repair_clock_nets

# ------------------------------------------------------------------------------
# Tree reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_clock_arrivals

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

# The constraints place the port budgets at the mean clock arrival once the
# tree stands, so they are read again.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_corners

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design_rules
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

guide_bist_controllers
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_grid

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals

save_stage 9_cts
