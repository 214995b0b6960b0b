# ==============================================================================
# check_handoff.tcl -- abstract against the final DEF
# ==============================================================================

# CHECK_LEF and CHECK_DEF name another abstract or DEF than those of the
# hand-off. An abstract with one M7 stripe covered fails the check.

source flow/settings.tcl
set lef_file build/handoff/$design.lef
set def_file $results/13_eco.def
foreach {name variable} {CHECK_LEF lef_file CHECK_DEF def_file} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
foreach file [list $lef_file $def_file] {
    if {![file isfile $file] || ![file size $file]} { error "handoff check: no file $file" }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_lef $lef_file
read_def $def_file

set database [ord::get_db]
set block    [ord::get_db_block]
set failures 0

proc result {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc um {value} { ord::dbu_to_microns $value }

# Area covered by a list of boxes {left bottom right top}, overlaps counted once
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box box_left bottom box_right top
            if {$box_left <= $left && $box_right >= $right} { lappend spans [list $bottom $top] }
        }
        set reach -1
        set height 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$bottom > $reach} {
                incr height [expr {$top - $bottom}]
            } elseif {$top > $reach} {
                incr height [expr {$top - $reach}]
            }
            if {$top > $reach} { set reach $top }
        }
        incr area [expr {($right - $left) * $height}]
    }
    return $area
}

set master [$database findMaster $design]
if {$master eq "NULL"} {
    result 0 "$lef_file holds no macro $design"
    puts "handoff check: 1 failed"
    exit 1
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
result [expr {[$master getType] eq "BLOCK"}] "$design is a [$master getType] macro"
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "abstract %.3f x %.3f um, die %.3f x %.3f um" \
         [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend stripes [list [$box xMin] [$die yMin] [$box xMax] [$die yMax]]
}
set stripes [lsort -integer -index 0 $stripes]
result [expr {[llength $stripes] > 0}] "[llength $stripes] full-height M7 stripes in the DEF"

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covered {}
foreach stripe $stripes {
    lassign $stripe left bottom right top
    foreach box [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}] {
        lassign $box box_left box_bottom box_right box_top
        if {$box_left < $right && $box_right > $left && $box_bottom < $top && $box_top > $bottom} {
            lappend covered [format "%.3f-%.3f um" [um $left] [um $right]]
            break
        }
    }
}
result [expr {![llength $covered]}] \
    "M7 obstructions cover [llength $covered] of [llength $stripes] stripes[expr {[llength $covered] ? ": $covered" : ""}]"

# The stripes and the M7 obstruction must together cover the die, and every
# other metal stays obstructed in full.
set die_area [union_area [list $die_box]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    if {$layer eq "M7"} {
        set area [union_area [concat $boxes $stripes]]
        set text "M7 obstruction and stripes cover [format %.2f [expr {100.0 * $area / $die_area}]]% of the die"
    } else {
        set area [union_area $boxes]
        set text "$layer obstruction covers [format %.2f [expr {100.0 * $area / $die_area}]]% of the die"
    }
    result [expr {$area == $die_area}] $text
}

# No supply shape of the block may lie in a stripe, since the abstract shows
# none there.
set intruders 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M7" ni $layers} continue
            foreach stripe $stripes {
                lassign $stripe left bottom right top
                if {[$box xMin] < $right && [$box xMax] > $left} { incr intruders; break }
            }
        }
    }
}
result [expr {$intruders == 0}] "$intruders supply shapes on M7 inside the stripes"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc shapes {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

set faults {}
set matched 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
        lappend faults "$name missing from the abstract"
        continue
    }
    set before [llength $faults]
    if {[$pin getIoType] ne [$term getIoType] || [$pin getSigType] ne [$term getSigType]} {
        lappend faults "$name is [$pin getIoType] [$pin getSigType] in the abstract, [$term getIoType] [$term getSigType] in the DEF"
    }
    set lef_shapes [shapes [concat {*}[lmap part [$pin getMPins] { $part getGeometry }]]]
    set def_shapes [shapes [concat {*}[lmap part [$term getBPins] { $part getBoxes }]]]
    if {$lef_shapes ne $def_shapes} {
        lappend faults "$name shapes differ: abstract [lrange $lef_shapes 0 1], DEF [lrange $def_shapes 0 1]"
    }
    if {[llength $faults] == $before} { incr matched }
}
foreach pin [$master getMTerms] {
    if {[$block findBTerm [$pin getName]] eq "NULL"} { lappend faults "[$pin getName] only in the abstract" }
}
set layers {}
foreach term [$block getBTerms] {
    foreach part [$term getBPins] {
        foreach box [$part getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
}
result [expr {![llength $faults]}] \
    "$matched of [llength [$block getBTerms]] DEF pins match the abstract in name, direction, use, layer and shape, on [lsort [dict keys $layers]][expr {[llength $faults] ? ": [lrange $faults 0 3]" : ""}]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "handoff check: $failures failed"
    exit 1
}
puts "handoff check: all passed"
