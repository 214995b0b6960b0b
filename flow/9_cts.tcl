# ==============================================================================
# 9_cts.tcl -- clock tree, timing repair at both corners
# ==============================================================================

source flow/load.tcl
load_stage 8_detail_place {slow fast}

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# before the registers around them. Their clock pins (rclk and wclk of every
# counter bank, clk of the others) are taken off the clock net here and hung
# on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] ne $clock_net} continue
        lappend macro_clock_pins $term
        $term disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Clock wires are estimated with M5's values in place of the platform's mean
# of 51 ohm/um, which overstates the tree's delay. LVT buffers keep the
# insertion delay short.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 30 -apply_ndr none
repair_clock_nets

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf behind a clock gate stops with its enable, so it never clocks a macro.
proc behind_gate {net} {
    while {$net ne $::clock_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net eq $clock_net} continue
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [expr {[behind_gate $net] ? "" : $net}]
    }
}

# A macro clock pin loads 25 fF, as much as 40 register clock pins, so the
# macros are not hung on a leaf net. Each macro gets a buffer of its own,
# driven from the net ahead of the leaf buffer that serves its nearest
# register, so that it is clocked with the registers around it. The buffer
# stands at the macro's pin edge, on the side of that register.
set free_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [dict get $leaves [[$clock_pin getNet] getName]]
    if {$net eq ""} continue
    lappend free_clock_pins [list {*}[pin_centre $clock_pin] $net]
}

set macro_pins_by_inst {}
foreach term $macro_clock_pins {
    dict lappend macro_pins_by_inst [$term getInst] $term
}
dict for {inst terms} $macro_pins_by_inst {
    lassign [pin_centre [lindex $terms 0]] x y
    set best ""
    set best_distance inf
    foreach entry $free_clock_pins {
        lassign $entry pin_x pin_y net
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_x $pin_x
            set best $net
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set trunk [[$leaf_buffer findITerm A] getNet]
    set names {}
    foreach term $terms {
        $term connect $trunk
        lappend names [plain_name [$inst getName]]/[[$term getMTerm] getName]
    }
    set side [expr {$best_x < $x ? -2.0 : 2.0}]
    set location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $names] -location $location \
        -buffer_name macro_clock -net_name macro_clock
    puts [format "cts: %-40s %2d pins behind %-24s nearest register %5.1f um" \
              [plain_name [$inst getName]] [llength $terms] [$trunk getName] [ord::dbu_to_microns $best_distance]]
}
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
