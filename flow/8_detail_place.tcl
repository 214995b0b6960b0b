# ==============================================================================
# 8_detail_place.tcl -- design repair and detailed placement
# ==============================================================================

source flow/load.tcl
load_stage 7_scan_stitch

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# The functional constraints hold the scan inputs and bist_start by case
# analysis, so buffer_ports leaves them out. They switch in their own modes and
# get a buffer each, 2 um inside the pin.
set block [ord::get_db_block]
foreach port [get_ports {scan_in* bist_start}] {
    set name  [get_full_name $port]
    set box   [[[$block findBTerm $name] getBPins] getBBox]
    set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
        -buffer_name input_buffer -net_name [string map {[ _ ] {}} $name]_buffered
}
repair_design_rules

# Every port but the clock keeps its buffer. Later timing repair may move a
# port's loads onto the port net itself, so the port nets are held from here.
set port_nets {}
foreach port [get_ports *] {
    set net [get_nets -of_objects $port]
    if {[[$block findNet [get_full_name $net]] getSigType] ne "SIGNAL"} continue
    if {[get_full_name $port] eq "clk"} continue
    lappend port_nets $net
}
set_dont_touch $port_nets
puts "ports: [llength $port_nets] port nets held"

# ------------------------------------------------------------------------------
# BIST controllers
# ------------------------------------------------------------------------------

# Global placement pulls a few of the counter controller's status drivers
# toward the configuration unit in the middle band.
guide_bist_controllers

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_grid

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins}

# Worst endpoints with their start points and the number of gates between them.
puts [format "%8s %6s  %-48s %s" slack gates startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
    set gates 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
            incr gates
        }
    }
    puts [format "%8.1f %6d  %-48s %s" [get_property $path_end slack] $gates \
              [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

save_stage 8_detail_place
write_verilog $results/8_detail_place.v
