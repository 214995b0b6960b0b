# ==============================================================================
# 1_floorplan.tcl -- outline from the synthesized area
# ==============================================================================

source flow/load.tcl
file mkdir $results

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Area after scan
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because the swap follows the
# floorplan and the outline must hold it.
set block     [ord::get_db_block]
set database  [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core width and height at the starting utilization, height over width at the
# aspect, snapped down to whole sites and rows, which lands slightly above it.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {floor(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {floor($core_width * $aspect / $row_height) * $row_height}]
set margin      [expr {4 * $row_height}]
puts [format "floorplan: derived core %.3f x %.3f um" $core_width $core_height]

# The outline was fixed at RTL freeze, from the synthesis of the frozen RTL, so
# later RTL keeps it and the derivation above is only reported.
lassign $frozen_core core_width core_height
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2 macros %.1f um2 core %.1f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {100 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
          $core_width $core_height $die_width $die_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Constraints of every mode
# ------------------------------------------------------------------------------

check_modes

save_stage 1_floorplan
