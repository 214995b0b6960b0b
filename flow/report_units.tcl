# ==============================================================================
# report_units.tcl -- cells, flops and area by unit
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $netlist
link_design $design

# A unit is an instance of the top module. Cells that synthesis left at the top
# level are listed as top.
set units {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set flop [regexp {^(DFF|SDF)} [$master getName]]
    set macro [$master isBlock]
    foreach {key value} [list cells [expr {!$macro}] flops $flop area [expr {$macro ? 0 : $area}] macro_area [expr {$macro ? $area : 0}]] {
        dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + $value : $value}]
    }
}

set line [string repeat - 72]
puts [format "%-20s %10s %10s %14s %14s" unit cells flops "cell um2" "macro um2"]
puts $line
set totals {cells 0 flops 0 area 0 macro_area 0}
foreach unit [lsort [dict keys $units]] {
    set row [dict get $units $unit]
    puts [format "%-20s %10d %10d %14.1f %14.1f" $unit {*}[lmap key {cells flops area macro_area} {dict get $row $key}]]
    foreach key {cells flops area macro_area} {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
    }
}
puts $line
puts [format "%-20s %10d %10d %14.1f %14.1f" total {*}[lmap key {cells flops area macro_area} {dict get $totals $key}]]
