# ==============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ==============================================================================

# CHECK_DEF names another DEF than the placed one. A rotated macro fails the
# check, for example a copy of the placed DEF with one counter bank turned from
# N to S.

source flow/settings.tcl
set def_file $results/8_detail_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file

set block    [ord::get_db_block]
set failures 0

proc result {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc um {value} { ord::dbu_to_microns $value }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc plain {name} { string map {\\ {}} $name }

lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Utilization counts the synthesized cells after the scan swap and the macros,
# so taps and the cells that repair and stitching add are left out.
set added {^(TAPCELL|FILLER|DECAP)}
set added_names {^(input|output|wire|split|rebuffer|max_|load_slew|hold|clkbuf|scan_out_buffer_)}
set design_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set design_area [expr {$design_area + $area}]
        continue
    }
    if {[regexp $added [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[regexp $added_names [plain [$inst getName]]]} continue
    set design_area [expr {$design_area + $area}]
}
set used [expr {$design_area / ($core_width * $core_height)}]
result [expr {abs($used - $utilization) <= 0.01}] \
    [format "utilization %.1f%% at the floorplan, target %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
set ratio [expr {$core_height / $core_width}]
result [expr {abs($ratio - $aspect) <= 0.02}] \
    [format "core %.2f x %.2f um, height over width %.3f, target %.2f" $core_width $core_height $ratio $aspect]
result [expr {$slvt <= 0.32 * $cells}] \
    [format "SLVT %d of %d cells (%.1f%%), at most 32%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pins are on one side of each macro. The side is read from the placed pin
# shapes, so a turned or mirrored macro shows where its pins really are.
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] left bottom right top
    set sum 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        set sum [expr {$sum + [um [$box xMin]] + [um [$box xMax]]}]
        incr count 2
    }
    expr {$sum / $count < ($left + $right) / 2 ? "west" : "east"}
}

foreach inst $macros {
    set name [plain [$inst getName]]
    lassign [box_um [$inst getBBox]] left bottom right top
    set orientation [$inst getOrient]
    result [expr {$orientation in {R0 MY MX R180}}] "$name orientation $orientation keeps its pins on a side edge"

    set status [$inst getPlacementStatus]
    result [expr {$status in {FIRM LOCKED COVER}}] "$name is fixed ($status)"

    set grid_ok [expr {abs(($left - $core_left) / $site_width - round(($left - $core_left) / $site_width)) < 1e-3}]
    result $grid_ok [format "%s x %.3f on the site grid" $name $left]

    foreach {edge gap} [list west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
                             south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]] {
        set limit [expr {$edge in {south north} ? $row_height : $site_width}]
        if {$gap > $limit && $gap < $edge_clearance} {
            result 0 [format "%s stands %.2f um from the %s core edge, neither flush nor %.0f um clear" $name $gap $edge $edge_clearance]
        }
    }

    set side [pin_side $inst]
    set facing_edge [expr {$side eq "west" ? $left - $core_left : $core_right - $right}]
    result [expr {$facing_edge > $edge_clearance}] "$name pins face $side, away from the core edge"

    # Macros of one kind stand in facing pairs, so the nearest one of the same
    # kind on the pin side must face back.
    set nearest ""
    set distance 1e9
    foreach other $macros {
        if {$other eq $inst || [$other getMaster] ne [$inst getMaster]} continue
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        if {$other_top <= $bottom || $other_bottom >= $top} continue
        set gap [expr {$side eq "west" ? $left - $other_right : $other_left - $right}]
        if {$gap >= 0 && $gap < $distance} {
            set distance $gap
            set nearest $other
        }
    }
    if {$nearest ne "" && $distance < 2 * $pin_channel} {
        set back [expr {$side eq "west" ? "east" : "west"}]
        result [expr {[pin_side $nearest] eq $back}] \
            [format "%s faces %s across a %.2f um channel" $name [plain [$nearest getName]] $distance]
    }
}

# No standard cell may sit in a macro's halo.
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $macro_halo + 1e-3 && $left < $macro_right + $macro_halo - 1e-3 &&
            $top > $macro_bottom - $macro_halo + 1e-3 && $bottom < $macro_top + $macro_halo - 1e-3} {
            incr crowded
            break
        }
    }
}
result [expr {$crowded == 0}] "$crowded cells inside the $macro_halo um macro halos"

# ------------------------------------------------------------------------------
# BIST controllers
# ------------------------------------------------------------------------------

# Each March C- controller stands beside its macro group: every cell of it lies
# within one pin channel above or below the rows of its macros, and its cells
# lie 10 um from the nearest signal pin of the group on average, so no
# controller reaches its macros across the middle band.
set bist_distance 10.0
set bist_groups {
    u_bist_counters {u_counter_bank_*}
    u_bist_sessions {u_session_* u_template_*}
    u_bist_results  {u_result}
}

proc centre {box} {
    list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

foreach {controller group} $bist_groups {
    set pins {}
    set low  1e9
    set high -1e9
    foreach inst $macros {
        set name [plain [$inst getName]]
        if {![llength [lmap pattern $group { if {[string match u_memories/$pattern/u_macro $name]} { set name } else continue }]]} continue
        lassign [box_um [$inst getBBox]] left bottom right top
        set low  [expr {min($low, $bottom - $pin_channel)}]
        set high [expr {max($high, $top + $pin_channel)}]
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
            lappend pins [centre [$term getBBox]]
        }
    }

    set low  [expr {max($low, $core_bottom)}]
    set high [expr {min($high, $core_top)}]
    set cells 0
    set outside 0
    set total 0.0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![string match u_memories/$controller/* [plain [$inst getName]]]} continue
        lassign [centre [$inst getBBox]] x y
        if {$y < $low || $y > $high} { incr outside }
        set nearest 1e9
        foreach pin $pins {
            set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        incr cells
        set total [expr {$total + $nearest}]
        if {$nearest > $farthest} { set farthest $nearest }
    }
    if {!$cells || ![llength $pins]} {
        result 0 "$controller: $cells cells and [llength $pins] macro pins found"
        continue
    }
    set mean [expr {$total / $cells}]
    result [expr {$outside == 0 && $mean <= $bist_distance}] \
        [format "%s: %d cells, %d outside y %.1f to %.1f um, %.1f um from the pins of %s on average, %.1f um at most" \
             $controller $cells $outside $low $high $mean [join $group {, }] $farthest]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
                         [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] \
                         [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set south_top 0.0
set north_foot $core_top
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$bottom < $core_bottom + $core_height / 2} {
        set south_top [expr {max($south_top, $top)}]
    } else {
        set north_foot [expr {min($north_foot, $bottom)}]
    }
}

set wrong {}
set heights {}
set layers_used {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set place [pin_place $term]
    if {$place eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign $place x y layer
    dict set layers_used $layer 1
    if {[string match s_axis_* $name]} {
        set edge west
    } elseif {[string match m_axis_* $name]} {
        set edge east
    } else {
        set edge south
    }
    set on_edge [dict get [dict create west [expr {$x - $die_left < 0.5}] east [expr {$die_right - $x < 0.5}] \
                                        south [expr {$y - $die_bottom < 0.5}]] $edge]
    if {$edge ne "south" && ($y < $south_top || $y > $north_foot)} { set on_edge 0 }
    if {!$on_edge} { lappend wrong "$name at [format {%.2f %.2f} $x $y]" }
    if {[regexp {^[sm]_axis_(.*)$} $name -> bit]} { dict lappend heights $bit $y }
}
result [expr {![llength $wrong]}] "pins on their edges, stream pins in the middle band[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"

set spread 0.0
dict for {bit ys} $heights {
    if {[llength $ys] == 2} { set spread [expr {max($spread, abs([lindex $ys 0] - [lindex $ys 1]))}] }
}
result [expr {$spread < 1.0}] [format "stream bit heights match across the block within %.3f um" $spread]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] low_layer high_layer
set tech [[ord::get_db] getTech]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
result [expr {$high_level <= [[$tech findLayer M7] getRoutingLevel]}] "signal layers $signal_layers stay within M1 to M7"
set high_pins [lmap layer [dict keys $layers_used] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $high_level} { set layer } else continue
}]
result [expr {![llength $high_pins]}] "signal pins on [lsort [dict keys $layers_used]]"

# M7 blockages must run the full height, and cover at least a third of the width.
set covered 0.0
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lassign [box_um $box] left bottom right top
    if {$bottom > $die_bottom + 1e-3 || $top < $die_top - 1e-3} continue
    set covered [expr {$covered + $right - $left}]
    lappend stripes [list $left $right]
}
set share [expr {$covered / ($die_right - $die_left)}]
result [expr {$share >= $fabric_share && $share < $fabric_share + 0.03}] \
    [format "M7 reserved %.1f%% of the width in %d full-height stripes, target %.1f%%" \
         [expr {100 * $share}] [llength $stripes] [expr {100 * $fabric_share}]]
set stripes [lsort -real -index 0 $stripes]
set steady 1
for {set index 2} {$index < [llength $stripes] - 1} {incr index} {
    set step [expr {[lindex $stripes $index 0] - [lindex $stripes $index-1 0]}]
    if {abs($step - $strap_pitch) > 0.01} { set steady 0 }
}
result $steady "M7 stripes repeat on the $strap_pitch um strap pitch"

proc in_stripe {left right} {
    foreach stripe $::stripes {
        if {$right > [lindex $stripe 0] + 1e-3 && $left < [lindex $stripe 1] - 1e-3} { return 1 }
    }
    return 0
}

# Routed signal wires, once the design is routed
set signal_wires 0
set reserved_shapes 0
set routed_nets 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $high_level} { incr signal_wires }
        if {"M7" in $layers && [in_stripe [um [$shape xMin]] [um [$shape xMax]]]} { incr reserved_shapes }
    }
}
result [expr {$signal_wires == 0}] "$signal_wires signal wire shapes above $high_layer in $routed_nets routed nets"
result [expr {$reserved_shapes == 0}] "$reserved_shapes signal wire shapes on M7 inside the reserved stripes"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Loads of a net, followed through buffers and inverters that repair inserted:
# the scan flops whose SI it reaches, and a scan output that it drives. Repair
# may rebuild the buffer that ends a chain, so the end is the scan_out port
# itself, reached through buffers and inverters only.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$term getName]]} { lappend found "port [$term getName]" }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$term getMTerm] getName] eq "SI"} { lappend found $inst }
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set lengths {}
set chain_faults {}
set on_chain 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain splits or stops after $length flops"
            break
        }
        set next [lindex $loads 0]
        if {[string match "port *" $next]} {
            set ended [expr {[lindex $next 1] eq "scan_out\[$chain\]"}]
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $length
    incr on_chain $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain_flops }
}
result [expr {![llength $chain_faults]}] "[llength $lengths] chains traced from scan_in to scan_out[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
result [expr {$on_chain == $flops && $plain_flops == 0}] "$on_chain of $flops scan flops on chains, $plain_flops plain flops left"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {[llength $lengths] == $scan_chains && $longest > 0 && ($longest - $shortest) <= $scan_balance * $longest}] \
    [format "%d chains of %d to %d flops, within %.0f%%" [llength $lengths] $shortest $longest [expr {100 * $scan_balance}]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
