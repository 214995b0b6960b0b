# ==============================================================================
# gates.tcl -- checks that stop the flow on a bad input
# ==============================================================================

proc plain_name {name} { string map {\\ {}} $name }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timer only warns when a query in a constraint file finds nothing, so the
# reading is captured and every such warning ends the stage.
proc read_constraints {file args} {
    with_output_to_variable text { read_sdc {*}$args $file }
    puts -nonewline $text
    set unmatched [lsearch -all -inline -regexp [split $text \n] {not found}]
    if {[llength $unmatched]} {
        error "gate: [llength $unmatched] queries in $file match nothing: [lrange $unmatched 0 4]"
    }
}

# Every mode gets its own scene, so each is checked alone. The scenes replace
# the default one, which is why a stage calls this after its own timing work.
# Between the scan swap and the stitch the scan inputs of the flops are open,
# and open_scan_inputs leaves those pins out until the stitch stage checks them.
proc check_modes {{open_scan_inputs 0}} {
    foreach {mode file} $::mode_sdc_files {
        read_constraints $file -mode $mode
        define_scene $mode -mode $mode -liberty $::liberty_files
    }
    set free {}
    foreach {mode file} $::mode_sdc_files {
        set_mode $mode
        with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
        set pins {}
        foreach line [split $text \n] {
            if {![regexp {^\s+(\S+)} $line -> pin]} continue
            if {$open_scan_inputs && [string match */SI $pin]} continue
            lappend pins $pin
        }
        if {[llength $pins]} {
            puts "gate: mode $mode has [llength $pins] unconstrained endpoints or unclocked registers"
            foreach pin [lrange $pins 0 19] { puts "  $pin" }
            lappend free $mode
        }
    }
    if {[llength $free]} {
        error "gate: unconstrained endpoints or unclocked registers in mode [join $free {, }]"
    }
    puts "gate: every endpoint constrained in [dict size $::mode_sdc_files] modes"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc boxes_overlap {first second} {
    expr {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] &&
          [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]}
}

# A macro must lie in the core, clear of other macros and placement blockages,
# with its origin on a whole site and its signal pins on tracks, fixed, and
# turned as the floorplan says.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set faults {}
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]

    foreach inst $macros {
        set name [plain_name [$inst getName]]
        set box  [$inst getBBox]

        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }

        set orientation ""
        foreach {pattern wanted} $::macro_orientations {
            if {[string match $pattern $name]} {
                set orientation $wanted
                break
            }
        }
        if {$orientation eq ""} {
            lappend faults "$name has no planned orientation"
        } elseif {[$inst getOrient] ne $orientation} {
            lappend faults "$name is [$inst getOrient], planned $orientation"
        }

        set site [ord::microns_to_dbu $::site_width]
        if {([$box xMin] - [$core xMin]) % $site} {
            lappend faults "$name origin is off the site grid"
        }
        foreach term [$inst getITerms] {
            set master_term [$term getMTerm]
            if {[$master_term getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [$master_term getMPins] 0] getGeometry] 0] getTechLayer]
            set grid  [$block findTrackGrid $layer]
            set pin   [$term getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$grid getGridPatternY 0] origin count step
                set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            } else {
                lassign [$grid getGridPatternX 0] origin count step
                set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
            }
            if {($centre - $origin) % $step} {
                lappend faults "$name pin [$master_term getName] is off the [$layer getName] tracks"
            }
            break
        }

        foreach blockage [$block getBlockages] {
            if {[boxes_overlap $box [$blockage getBBox]]} {
                lappend faults "$name overlaps a placement blockage"
            }
        }
    }

    for {set first 0} {$first < [llength $macros]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set one   [lindex $macros $first]
            set other [lindex $macros $second]
            if {[boxes_overlap [$one getBBox] [$other getBBox]]} {
                lappend faults "[plain_name [$one getName]] overlaps [plain_name [$other getName]]"
            }
        }
    }

    if {[llength $faults]} {
        foreach fault $faults { puts "gate: $fault" }
        error "gate: [llength $faults] macro placement faults"
    }
    puts "gate: [llength $macros] macros legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Cells made by scripts or repair get no supply until global_connect runs, so
# every supply pin of every instance is held to VDD or VSS.
proc check_supply_pins {} {
    set faults {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$term getNet]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[plain_name [$inst getName]]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "gate: [llength $faults] supply pins not on VDD or VSS, first [lrange $faults 0 4]"
    }
    puts "gate: $pins supply pins on VDD and VSS"
}

# The grid check needs every cell on a row, so it runs before placement and
# after legalization only.
proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "gate: supply net $net is not joined to its grid ($message)"
        }
    }
}
