# ==============================================================================
# 4_grid.tcl -- taps, power grid and the M7 reservation
# ==============================================================================

source flow/load.tcl
load_stage 3_pins

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps stand in the free two thirds of M7, so the M6 to M9 via stacks miss
# the reserved stripes. Three pairs of M9 straps sit in each free span, 5 um
# apart, which keeps the M6 run from any cell to a stack within about 5 um. M6
# pairs every 3 um share the counter banks' current, the largest in the block.
# No M6 strap lies under an M8 strap of the other net, so the stacks cross none.
#
# A stack's M7 pad is as wide as its M9 strap, and M7 may be at most 0.64 um
# wide, so the M9 straps are 0.624 um. Two columns of the 0.288 um V6 cuts fit
# under them at a pitch of 0.334 um, 46 nm apart where the deck asks 45 nm.
# Wires over 0.5 um wide that run side by side need 0.5 um between them, and
# the M8 and M9 straps keep 1.0 um.
set stripe_offset [expr {$strap_pitch * 3 / 4}]
set m9_offsets    {0.0 5.0 10.0}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch [expr {$strap_pitch / 4}] -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_pitch / 8}] -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch $strap_pitch -offset [expr {$strap_pitch / 8}]
foreach offset $m9_offsets {
    add_pdn_stripe -grid core -layer M9 -width 0.624 -spacing 1.0 -pitch $strap_pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.334 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The macros' rails are on M4. M5 straps cross them and join the M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 4}] -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_grid

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

# One third of M7 belongs to the chip's fabric routing. It is kept as full
# height stripes between the pairs of M9 straps, one strap pitch apart. The die
# edges clip the outer stripes, so the stripes are widened a track at a time
# until the reserved width is at least a third of the die.
set m7         [$tech findLayer M7]
set m7_pitch   [ord::dbu_to_microns [$m7 getPitch]]
set die_top    [$die yMax]
set die_right  [ord::dbu_to_microns [$die xMax]]
set first_centre [expr {$core_left + $stripe_offset}]
while {$first_centre - $strap_pitch > 0} {
    set first_centre [expr {$first_centre - $strap_pitch}]
}

set stripe_width [expr {$strap_pitch * $fabric_share}]
while 1 {
    set stripe_boxes {}
    set reserved 0.0
    for {set centre $first_centre} {$centre - $stripe_width / 2 < $die_right} {set centre [expr {$centre + $strap_pitch}]} {
        set left  [expr {max(0.0, $centre - $stripe_width / 2)}]
        set right [expr {min($die_right, $centre + $stripe_width / 2)}]
        if {$right <= $left} continue
        lappend stripe_boxes [list $left $right]
        set reserved [expr {$reserved + $right - $left}]
    }
    if {$reserved >= $fabric_share * $die_right} break
    set stripe_width [expr {$stripe_width + $m7_pitch}]
}

foreach box $stripe_boxes {
    lassign $box left right
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $left] 0 [ord::microns_to_dbu $right] $die_top
}
puts [format "grid: %d M7 stripes of %.3f um every %.2f um, %.1f%% of the width" \
          [llength $stripe_boxes] $stripe_width $strap_pitch [expr {100.0 * $reserved / $die_right}]]

save_stage 4_grid
