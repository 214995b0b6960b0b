# ==============================================================================
# 14_views.tcl -- abstract, netlist, parasitics and timing models
# ==============================================================================

# A session holds one corner, named by VIEW_CORNER, because with both loaded
# the fast model takes its minimum period from the slow corner. The slow
# session extracts and writes the views without corner, and the fast one reads
# its SPEF. VIEW_MODE names the mode of the constraints (func by default). A
# session of the shift or BIST mode writes only the model and, at the slow
# corner, the SDC of its mode, and reads the SPEF of the functional one.
# VIEW_STAGE, FLOW_RESULTS, FLOW_THREADS and VIEWS_DIR replace the stage read,
# its folder, the thread count and the folder of the views.

set ::clock_tree_built 1

source flow/load.tcl

set corner $::env(VIEW_CORNER)
if {![dict exists $corner_liberty $corner]} {
    error "views: no corner $corner, only [dict keys $corner_liberty]"
}
set liberty_files [dict get $corner_liberty $corner]
set stage 13_eco
set views build/views
set mode func
foreach {name variable} {VIEW_MODE mode VIEW_STAGE stage FLOW_RESULTS results FLOW_THREADS thread_count VIEWS_DIR views} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
if {![dict exists $mode_sdc_files $mode]} {
    error "views: no mode $mode, only [dict keys $mode_sdc_files]"
}
set sdc_file [dict get $mode_sdc_files $mode]
file mkdir $views

# The ports get no driving cell, because the parent's drivers enter the model
# through its slew indexes. The timer cannot remove a driving cell once it is
# set, so the command does nothing while the constraints are read.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
load_stage $stage
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell

# ------------------------------------------------------------------------------
# Views without corner
# ------------------------------------------------------------------------------

set spef $views/$design.spef
if {$corner eq "slow" && $mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef

    set fill_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend fill_masters [$master getName] }
        }
    }
    write_verilog -remove_cells $fill_masters $views/$design.v
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract obstructs every occupied layer over the whole block, which would
# close the M7 reservation to the chip's fabric too. The full-height M7 routing
# blockages are therefore cut out of the M7 obstruction after it is written. The
# rest of M7 stays one solid obstruction rather than the routed wires' outline,
# so the parent router keeps clear of the block's M7 wires and via pads without
# the abstract listing each of them.
if {$corner eq "slow" && $mode eq "func"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        lappend stripes [list [$box xMin] [$box xMax]]
    }
    if {![llength $stripes]} {
        error "views: $stage has no full-height M7 blockage"
    }

    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file

    set units [$block getDbUnitsPerMicron]
    proc lef_microns {value units} {
        string trimright [string trimright [format %.4f [expr {double($value) / $units}]] 0] .
    }
    set obstruction 0
    set layer ""
    set written {}
    set kept 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
        if {[regexp {^\s*END\s*$} $line]} { set obstruction 0 }
        regexp {^\s*LAYER (\S+) ;} $line -> layer
        if {!$obstruction || $layer ne "M7" ||
            ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent left bottom right top]} {
            lappend written $line
            continue
        }
        set pieces [list [list [expr {round($left * $units)}] [expr {round($right * $units)}]]]
        foreach stripe $stripes {
            lassign $stripe from to
            set remaining {}
            foreach piece $pieces {
                lassign $piece low high
                if {$low < $from} { lappend remaining [list $low [expr {min($high, $from)}]] }
                if {$high > $to}  { lappend remaining [list [expr {max($low, $to)}] $high] }
            }
            set pieces $remaining
        }
        foreach piece $pieces {
            lassign $piece low high
            lappend written [format "%sRECT  %s %s %s %s ;" $indent \
                                 [lef_microns $low $units] $bottom [lef_microns $high $units] $top]
            incr kept
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $written \n]
    close $file
    puts "views: [llength $stripes] M7 stripes cut out of the abstract, $kept M7 obstruction rectangles left"
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    set sdc [expr {$mode eq "func" ? "$views/$design.sdc" : "$views/$design.$mode.sdc"}]
    write_sdc $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[string first set_driving_cell $text] >= 0} {
        error "views: $sdc holds a driving cell"
    }
}
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model leaves the derates out of its clock-to-output arcs but keeps them
# in its checks, so it is written without derates throughout. The parent's
# derates then cover the block like any other cell.
unset_timing_derate
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model $views/$library.lib
write_timing_model -library_name $library -cell_name $design $model

# ------------------------------------------------------------------------------
# Model against the timer
# ------------------------------------------------------------------------------

# Delay of a clock-to-output arc of the model at zero clock slew, read as the
# parent reads it. The parent adds the pin's own capacitance, the block's wire
# to the port, to its load. The early arcs are the groups with an sdf_cond.
proc model_delay {text port edge delay load} {
    set start [string first "pin(\"$port\")" $text]
    set stop  [string first "pin(" $text [expr {$start + 1}]]
    set pin   [string range $text $start $stop]
    regexp [format {\s%s_capacitance : ([-0-9.e]+);} $edge] $pin -> own
    foreach group [lrange [split [string map [list "timing() \{" \x01] $pin] \x01] 1 end] {
        if {![regexp {related_pin : "clk";\s+timing_type : rising_edge;} $group]} continue
        if {[string match *sdf_cond* $group] != ($delay eq "min")} continue
        regexp [format {cell_%s\((\w+)\) \{\s*values\("([^"]+)"} $edge] $group -> template row
        regexp [format {lu_table_template\(%s\) \{([^\}]+)\}} $template] $text -> axes
        regexp {variable_1 : (\w+);} $axes -> first
        regexp {index_1\("([^"]+)"\)} $axes -> slews
        regexp {index_2\("([^"]+)"\)} $axes -> loads
        if {$first ne "input_net_transition" || [lindex [split $slews ,] 0] != 0} {
            error "views: $port arc of $template has no zero clock slew"
        }
        set total  [expr {$load + $own}]
        set loads  [split $loads ,]
        set values [split $row ,]
        set at 0
        while {$at < [llength $loads] - 2 && $total > [lindex $loads $at+1]} { incr at }
        lassign [lrange $loads $at $at+1]  low high
        lassign [lrange $values $at $at+1] below above
        return [expr {$below + ($total - $low) * ($above - $below) / ($high - $low)}]
    }
    error "views: the model has no $delay $edge arc from clk to $port"
}

# The output of the latest path in the clock group, checked at both edges and
# both delays against the timer of this session
set path_end [lindex [find_timing_paths -to [all_outputs] -path_group clk -path_delay max] 0]
set port [get_full_name [get_property $path_end endpoint]]
set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [get_ports $port] 0] max]]
set file [open $model]
set text [read $file]
close $file
set faults 0
foreach delay {max min} {
    foreach edge {rise fall} {
        set timer [get_property [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay] 0] arrival]
        set table [model_delay $text $port $edge $delay $load]
        set ok    [expr {abs($table - $timer) <= 0.005 * $timer}]
        puts [format "model: %-5s %-4s %s %-3s %-4s %4.1f fF  timer %7.2f ps  model %7.2f ps  %s" \
                  $mode $corner $port $delay $edge $load $timer $table [expr {$ok ? "agree" : "DIFFER"}]]
        if {!$ok} { incr faults }
    }
}
if {$faults} {
    file delete $model
    error "views: $faults clock-to-output arcs of the model differ from the timer by over 0.5%"
}
