# ==============================================================================
# load.tcl -- open a saved stage with libraries and constraints
# ==============================================================================

source flow/settings.tcl
source flow/gates.tcl

# One corner loads the functional constraints alone. Several corners load every
# mode at each of them, as scenes named MODE_CORNER, so that repair sees the
# scan and BIST paths too. The first mode stays the mode of commands.
proc load_stage {stage {corners slow}} {
    if {[llength $corners] > 1} {
        set read {}
        foreach corner $corners {
            foreach file [dict get $::corner_liberty $corner] {
                if {$file in $read} continue
                read_liberty $file
                lappend read $file
            }
        }
        read_db $::results/$stage.odb
        read_mode_constraints $corners
    } else {
        foreach file $::liberty_files {
            read_liberty $file
        }
        read_db $::results/$stage.odb
        read_constraints $::sdc_file
    }
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers
    protect_collars
    set_dont_use $::dont_use
    set_thread_count $::thread_count
}

# Each collar is one AO22 on a macro pin, and the specification allows it no
# second gate. Setup repair may otherwise rebuild such a cell as an AOI22 and an
# inverter, so the collar cells are kept as they are.
proc protect_collars {} {
    set collars [get_cells -hierarchical {*u_collar_*.u_cell}]
    if {![llength $collars]} {
        error "gate: no collar cells found"
    }
    set_dont_touch $collars
}

# Reading a mode again replaces its clock, case analysis and port delays, which
# moves the port budgets onto the built tree.
proc read_mode_constraints {{corners {slow fast}}} {
    set scenes [sta::scenes]
    foreach {mode file} $::mode_sdc_files {
        read_constraints $file -mode $mode
        foreach corner $corners {
            if {"${mode}_$corner" in [lmap scene $scenes { $scene name }]} continue
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_liberty $corner]
        }
    }
    set_mode [lindex $::mode_sdc_files 0]
}

proc save_stage {stage} {
    write_db  $::results/$stage.odb
    write_def $::results/$stage.def
}

# The test controls are constant in every mode, so design repair would pass
# their nets by, though they reach every collar and scan flop and are checked
# for slew and capacitance all the same. Their case analysis is lifted while
# design rules are repaired, and the constraints are read again after it.
proc repair_design_rules {} {
    set multi_mode [expr {[llength [sta::scenes]] > 1}]
    set modes [expr {$multi_mode ? [dict keys $::mode_sdc_files] : {{}}}]
    foreach mode $modes {
        if {$mode ne ""} { set_mode $mode }
        unset_case_analysis [get_ports {scan_mode scan_en bist_mode}]
    }
    repair_design
    if {$multi_mode} {
        read_mode_constraints
    } else {
        read_constraints $::sdc_file
    }
}

# Each March C- controller stays in the band of its macro group, the rows of
# its macros and one pin channel above and below. Every controller cell
# outside its band is moved four rows inside the band's edge at the same x,
# ahead of each legalization, because placement and timing repair both pull
# cells toward the configuration unit in the middle band. Legalization in the
# crowded rows beside the middle band has moved cells up to three rows, so
# two rows were not enough. Locked cells stay.
proc guide_bist_controllers {} {
    set block       [ord::get_db_block]
    set core        [$block getCoreArea]
    set core_bottom [ord::dbu_to_microns [$core yMin]]
    set core_top    [ord::dbu_to_microns [$core yMax]]
    set groups      {u_bist_counters {u_counter_bank_*}
                     u_bist_sessions {u_session_* u_template_*}
                     u_bist_results  {u_result}}

    foreach {controller patterns} $groups {
        set low  $core_top
        set high $core_bottom
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set name [plain_name [$inst getName]]
            foreach pattern $patterns {
                if {![string match u_memories/$pattern/u_macro $name]} continue
                set box [$inst getBBox]
                set low  [expr {min($low, [ord::dbu_to_microns [$box yMin]] - $::pin_channel)}]
                set high [expr {max($high, [ord::dbu_to_microns [$box yMax]] + $::pin_channel)}]
            }
        }
        set low  [expr {max($low, $core_bottom) + 4 * $::row_height}]
        set high [expr {min($high, $core_top) - 4 * $::row_height}]

        set moved 0
        foreach inst [$block getInsts] {
            if {![string match u_memories/$controller/* [plain_name [$inst getName]]]} continue
            if {[$inst getPlacementStatus] ni {PLACED SUGGESTED UNPLACED}} continue
            lassign [$inst getLocation] x y
            set bottom [ord::dbu_to_microns $y]
            set top    [expr {$bottom + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
            if {$bottom < $low} {
                set bottom $low
            } elseif {$top > $high} {
                set bottom [expr {$high - ($top - $bottom)}]
            } else {
                continue
            }
            $inst setLocation $x [ord::microns_to_dbu $bottom]
            incr moved
        }
        puts "bist: $controller, $moved cells moved into [format {%.2f to %.2f um} $low $high]"
    }
}

# Worst setup and hold endpoint of each path group in every scene
proc report_corners {} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach delay {max min} {
            puts "timing: $scene $delay"
            report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1
        }
    }
    report_tns -max
    report_tns -min
}

# Latency of the register and macro clock pins in each functional scene,
# lowest, mean and highest, read midway between early and late arrival.
proc report_clock_arrivals {} {
    set register_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} { lappend register_pins $pin }
    }
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk rclk wclk} {
            if {[$inst findITerm $name] ne "NULL"} { lappend macro_pins [get_pins [plain_name [$inst getName]]/$name] }
        }
    }
    foreach scene {func_slow func_fast} {
        foreach {kind pins} [list registers $register_pins macros $macro_pins] {
            set times {}
            foreach pin $pins {
                with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
                if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
            if {![llength $times]} continue
            set times [lsort -real $times]
            puts [format "clock: %-9s %-9s %6d pins latency %7.1f min %7.1f mean %7.1f max ps" $scene $kind \
                      [llength $times] [lindex $times 0] \
                      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
        }
    }
}
