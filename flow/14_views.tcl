# ==============================================================================
# 14_views.tcl -- abstract, netlist, parasitics and timing models
# ==============================================================================

# A session holds one corner, named by VIEW_CORNER, because with both loaded
# the fast model takes its minimum period from the slow corner. The slow
# session extracts and writes the views without corner, and the fast one reads
# its SPEF. VIEW_STAGE, FLOW_RESULTS, FLOW_THREADS and VIEWS_DIR replace the
# stage read, its folder, the thread count and the folder of the views.

set ::clock_tree_built 1

source flow/load.tcl

set corner $::env(VIEW_CORNER)
if {![dict exists $corner_liberty $corner]} {
    error "views: no corner $corner, only [dict keys $corner_liberty]"
}
set liberty_files [dict get $corner_liberty $corner]
set stage 13_eco
set views build/views
foreach {name variable} {VIEW_STAGE stage FLOW_RESULTS results FLOW_THREADS thread_count VIEWS_DIR views} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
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
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef

    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    set fill_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend fill_masters [$master getName] }
        }
    }
    write_verilog -remove_cells $fill_masters $views/$design.v

    write_sdc $views/$design.sdc
    set file [open $views/$design.sdc]
    set text [read $file]
    close $file
    if {[string first set_driving_cell $text] >= 0} {
        error "views: $views/$design.sdc holds a driving cell"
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
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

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
        puts [format "model: %-4s %s %-3s %-4s %4.1f fF  timer %7.2f ps  model %7.2f ps  %s" \
                  $corner $port $delay $edge $load $timer $table [expr {$ok ? "agree" : "DIFFER"}]]
        if {!$ok} { incr faults }
    }
}
if {$faults} {
    file delete $model
    error "views: $faults clock-to-output arcs of the model differ from the timer by over 0.5%"
}
