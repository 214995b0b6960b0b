# ==============================================================================
# 3_pins.tcl -- pins by edge from the pin order file
# ==============================================================================

source flow/load.tcl
load_stage 2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    error "no macro matches $pattern"
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The middle band runs from the top of the tallest south macro to the foot of
# the counter banks, less a track margin at both ends.
set south_top 0.0
foreach pattern {*u_result/u_macro *u_session_?/u_macro *u_template_?/u_macro} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set south_top [expr {max($south_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
        }
    }
}
set north_foot [lindex [macro_box *u_counter_bank_2/u_macro] 1]
set span_middle [list [expr {$south_top + 1.0}] [expr {$north_foot - 1.0}]]

set result_box    [macro_box *u_result/u_macro]
set session_boxes [list [macro_box *u_session_0/u_macro] [macro_box *u_session_1/u_macro]]
set template_boxes [list [macro_box *u_template_0/u_macro] [macro_box *u_template_1/u_macro]]
set span_result   [list [lindex $result_box 2] [lindex $session_boxes 0 0]]
set span_session  [list [lindex $session_boxes 0 2] [lindex $session_boxes 1 0]]
set span_template [list [lindex $template_boxes 0 2] [lindex $template_boxes 1 0]]

# Clock and time of day sit at the middle of the south edge on a 0.384 um
# pitch, eight M5 tracks, and run north over the session and template macros,
# which block only M1 to M4.
set centre_pitch 0.384

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

proc expand {port} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name high low]} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
        return $bits
    }
    return [list $port]
}

set order {}
set input [open flow/readfield_oam.pins]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words edge region
    set layers {}
    set ports {}
    foreach word [lrange $words 2 end] {
        if {[regexp {^M\d$} $word]} { lappend layers $word } else { lappend ports {*}[expand $word] }
    }
    dict lappend order "$edge $region" [list $layers $ports]
}
close $input

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_along {edge span layers ports} {
    lassign $span low high
    set count [llength $ports]
    set pitch [expr {($high - $low) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

dict for {key groups} $order {
    lassign $key edge region
    set layers [lindex $groups 0 0]
    set ports  [concat {*}[lmap group $groups {lindex $group 1}]]
    if {$region eq "centre"} {
        set half [expr {[llength $ports] * $centre_pitch / 2}]
        set span [list [expr {$die_width / 2 - $half}] [expr {$die_width / 2 + $half}]]
    } else {
        set span [set span_$region]
    }
    puts [format "pins: %-5s %-8s %4d pins from %8.3f to %8.3f um" $edge $region [llength $ports] {*}$span]
    place_along $edge $span $layers $ports
}

set unplaced [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    error "ports missing from the pin order: $unplaced"
}

save_stage 3_pins
