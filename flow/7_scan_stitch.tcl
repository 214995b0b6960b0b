# ==============================================================================
# 7_scan_stitch.tcl -- scan chains stitched by location
# ==============================================================================

source flow/load.tcl
load_stage 6_global_place

set block    [ord::get_db_block]
set database [ord::get_db]

proc net_of_port {name} {
    set net [[$::block findBTerm $name] getNet]
    if {$net eq "NULL"} { error "scan: port $name has no net" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose data comes from an input port, through buffers or inverters at
# most, is the first stage of a synchronizer in the crossing check's eyes, so
# no chain may end on it.
proc fed_by_port {flop} {
    set net [[$flop findITerm D] getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        if {[llength [$net getBTerms]]} { return 1 }
        set inputs {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach pin [[$term getInst] getITerms] {
                if {[$pin isInputSignal]} { lappend inputs $pin }
            }
        }
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# A cell whose outputs drive nothing goes, and so in turn do its drivers.
proc remove_unloaded {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return }
    }
    set drivers {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        $term disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $drivers { remove_unloaded $driver }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The flops are cut into as many vertical strips of equal count as there are
# chains. Each chain climbs the west half of its strip and comes down the east
# half, so it starts and ends near the south edge, where the scan ports are.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 2}]
    if {[fed_by_port [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index > 0} {incr index -1} {
            if {![fed_by_port [lindex $order $index]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each scan output gets a buffer of its own, which replaces the tie that the RTL
# puts on the port.
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set previous [net_of_port "scan_in\[$chain\]"]
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set output_net [net_of_port "scan_out\[$chain\]"]
    foreach term [$output_net getITerms] {
        if {[$term isOutputSignal]} {
            set tie [$term getInst]
            $term disconnect
            remove_unloaded $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d chains, %d flops, %d to %d flops a chain, spread %.2f%%" \
          $scan_chains $total $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
global_connect
check_supply_pins
check_modes

save_stage 7_scan_stitch
