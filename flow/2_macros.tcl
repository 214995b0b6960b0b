# ==============================================================================
# 2_macros.tcl -- macro bands placed from the data flow
# ==============================================================================

source flow/load.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]

# Origins go on whole sites and rows, counted from the core corner. The macro
# placer then moves each by up to half a track, so that its pins sit on tracks.
proc on_grid {x y} {
    set column [expr {round(($x - $::core_left) / $::site_width)}]
    set row    [expr {round(($y - $::core_bottom) / $::row_height)}]
    list [expr {$::core_left + $column * $::site_width}] [expr {$::core_bottom + $row * $::row_height}]
}

proc put_macro {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro: %-40s %-5s x %8.3f y %8.3f" $name $orientation \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Pins face west in R0. MY turns them east, so the left macro of every pair is
# mirrored and both face the channel between them.
set banks {}
set sessions {}
set templates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # Flat names keep the hierarchy with escaped slashes.
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_counter_bank_(\d+)/u_macro$} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {u_session_(\d)/u_macro$} $name -> index]} {
        dict set sessions $index $inst
    } elseif {[regexp {u_template_(\d)/u_macro$} $name -> index]} {
        dict set templates $index $inst
    } elseif {[regexp {u_result/u_macro$} $name]} {
        set result $inst
    } else {
        error "macro $name belongs to no band"
    }
}
if {[dict size $banks] != 16 || [dict size $sessions] != 2 || [dict size $templates] != 2 || ![info exists result]} {
    error "expected 16 counter banks, 2 session, 2 template and 1 result macro"
}

# ------------------------------------------------------------------------------
# North band: counter banks
# ------------------------------------------------------------------------------

# Channel k holds the bank-pair mux of group k (banks 4k to 4k+3), with the
# even bank of each row mirrored on its west side. The outer pairs are flush
# with the west and east edges and the gaps between pairs are equal.
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pair_gap   [expr {($core_width - 4 * $pair_width) / 3}]
if {$pair_gap < $edge_clearance} {
    puts "macro: warning, counter pair gap [format %.2f $pair_gap] um is under $edge_clearance um"
}
set top_row    [expr {$core_top - $bank_height}]
set bottom_row [expr {$core_top - $north_band}]
set top_row    [expr {$core_bottom + floor(($top_row - $core_bottom) / $row_height) * $row_height}]

for {set group 0} {$group < 4} {incr group} {
    set x [expr {$core_left + $group * ($pair_width + $pair_gap)}]
    if {$group == 3} {
        set x [expr {$core_right - $pair_width}]
        set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    }
    set right [expr {$x + $bank_width + $pin_channel}]
    put_macro [dict get $banks [expr {4 * $group}]]     $x     $top_row    MY
    put_macro [dict get $banks [expr {4 * $group + 1}]] $right $top_row    R0
    put_macro [dict get $banks [expr {4 * $group + 2}]] $x     $bottom_row MY
    put_macro [dict get $banks [expr {4 * $group + 3}]] $right $bottom_row R0
}

# ------------------------------------------------------------------------------
# South band: result store, session state, header templates
# ------------------------------------------------------------------------------

# All three groups stand on the south edge. The result store is flush west with
# its pins east toward the delay unit, the template pair is flush east, and the
# spare width is shared out by the pins that each channel carries.
lassign [macro_size $result] result_width result_height
lassign [macro_size [dict get $sessions 0]] session_width session_height
lassign [macro_size [dict get $templates 0]] template_width template_height

proc signal_pins {inst} {
    set count 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}
set result_pins   [signal_pins $result]
set session_pins  [expr {2 * [signal_pins [dict get $sessions 0]]}]
set template_pins [expr {2 * [signal_pins [dict get $templates 0]]}]
set all_pins      [expr {$result_pins + $session_pins + $template_pins}]
set spare [expr {$core_width - $result_width - 2 * $session_width - 2 * $template_width}]
set result_channel   [expr {floor($spare * $result_pins / $all_pins / $site_width) * $site_width}]
set session_channel  [expr {floor($spare * $session_pins / $all_pins / $site_width) * $site_width}]
set template_channel [expr {$spare - $result_channel - $session_channel}]
puts [format "macro: south channels result %.2f session %.2f template %.2f um" \
          $result_channel $session_channel $template_channel]

put_macro $result $core_left $core_bottom MY

set x [expr {$core_left + $result_width + $result_channel}]
put_macro [dict get $sessions 0] $x $core_bottom MY
set x [expr {$x + $session_width + $session_channel}]
put_macro [dict get $sessions 1] $x $core_bottom R0

set x [expr {$core_right - $template_width}]
set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
put_macro [dict get $templates 1] $x $core_bottom R0
set session_edge [ord::dbu_to_microns [[[dict get $sessions 1] getBBox] xMax]]
set x [expr {max($x - $template_channel - $template_width, $session_edge + $site_width)}]
put_macro [dict get $templates 0] $x $core_bottom MY

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------

check_macros

save_stage 2_macros
