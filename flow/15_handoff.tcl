# ==============================================================================
# 15_handoff.tcl -- pin order and scan chains of the final layout
# ==============================================================================

# HANDOFF_DIR names the folder written, and VIEW_STAGE and FLOW_RESULTS the
# stage read and its folder, as for the views.

source flow/settings.tcl

set stage   13_eco
set handoff build/handoff
foreach {name variable} {VIEW_STAGE stage FLOW_RESULTS results HANDOFF_DIR handoff} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
file mkdir $handoff

read_db $results/$stage.odb
set block [ord::get_db_block]

proc um {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Each signal port is placed on the die edge nearest its shape, and the pins of
# an edge are listed from its south or west end.
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name  [$term getName]
    set boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
    if {[llength $boxes] != 1} {
        error "handoff: port $name has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge west
    foreach {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} { set edge $side }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $along $name [string tolower [$term getIoType]] [[$box getTechLayer] getName] $x $y]
}

set file [open $handoff/${design}_pins.csv w]
puts $file "port,direction,edge,position,layer,x_um,y_um"
set counts {}
foreach edge {west east south north} {
    set position 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $file [join [list $name $direction $edge [incr position] $layer [um $x] [um $y]] ,]
    }
    dict set counts $edge $position
}
close $file
puts "handoff: [llength $pins] signal ports, [join [lmap {edge count} $counts { list $edge $count }] {, }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan inputs and scan output ports on a net, followed through the buffers and
# inverters that repair may have put on the chain. Each is returned with the
# number of inverters passed.
proc scan_loads {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        foreach term [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$term getName]]} { lappend found [list port $term $inversions] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$term getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inversions] }
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set step [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {$inversions + $step}]
                    }
                }
            }
        }
    }
    return $found
}

set chains {}
set on_chain {}
for {set chain 0} {1} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} break
    set net [$start getNet]
    if {$net eq "NULL"} { error "handoff: scan_in\[$chain\] has no net" }
    set flops {}
    set inversions 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "handoff: chain $chain has [llength $loads] scan loads after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object step
        incr inversions $step
        if {$kind eq "port"} break
        if {[dict exists $on_chain $object]} {
            error "handoff: chain $chain reaches [$object getName] a second time"
        }
        dict set on_chain $object $chain
        lappend flops [$object getName]
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {[$object getName] ne "scan_out\[$chain\]"} {
        error "handoff: chain $chain ends at [$object getName]"
    }
    lappend chains [list $chain $flops [expr {$inversions % 2}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {![llength $chains] || [dict size $on_chain] != $scan_flops} {
    error "handoff: [dict size $on_chain] of $scan_flops scan flops on [llength $chains] chains"
}

# The chains are written as the SCANCHAINS section of a DEF, in shift order
# from scan input to scan output. SDFH has only QN, so every flop inverts.
set file [open $handoff/$design.scandef w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\n"
puts $file "SCANCHAINS [llength $chains] ;"
foreach entry $chains {
    lassign $entry chain flops inverted
    puts $file "  # [llength $flops] flops, scan_out\[$chain\] [expr {$inverted ? "inverts" : "keeps"}] the data of scan_in\[$chain\]"
    puts $file "  - chain_$chain"
    puts $file "    + START PIN scan_in\[$chain\]"
    puts $file "    + ORDERED"
    foreach flop $flops {
        puts $file "        $flop ( IN SI ) ( OUT QN )"
    }
    puts $file "    + STOP PIN scan_out\[$chain\] ;"
}
puts $file "END SCANCHAINS\n\nEND DESIGN"
close $file

set lengths [lmap entry $chains { llength [lindex $entry 1] }]
puts "handoff: [llength $chains] scan chains, $scan_flops flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
