# ==============================================================================
# report_clock_tree.tcl -- skew, latency, gates and load of the clock tree
# ==============================================================================

set ::clock_tree_built 1

source flow/load.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# A session loads one corner, because with several loaded the arrivals read at
# one of them can carry delays of another.
set stage        13_eco
set corner       slow
set clock_name   clk
set spef         ""
set activity     ""
set gate_fanout  12
set report_dir   ""
set thread_count 4
foreach {name variable} {CLOCK_STAGE stage CLOCK_CORNER corner CLOCK_NAME clock_name CLOCK_SPEF spef
                         CLOCK_ACTIVITY activity CLOCK_GATE_FANOUT gate_fanout CLOCK_REPORT_DIR report_dir
                         FLOW_RESULTS results FLOW_THREADS thread_count} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}
if {$report_dir eq ""} { set report_dir build/clock_report/$stage }

# The typical corner serves the clock power.
set files {}
foreach vt {RVT LVT SLVT} {
    foreach group [list SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz \
                        SIMPLE_${vt}_TT_nldm_211120.lib.gz AO_${vt}_TT_nldm_211120.lib.gz \
                        OA_${vt}_TT_nldm_211120.lib.gz] {
        lappend files $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
}
dict set corner_liberty typical $files

set grades {slow SS fast FF typical TT}

if {![dict exists $corner_liberty $corner]} {
    error "clocktree: no corner $corner, only [dict keys $corner_liberty]"
}
set grade [dict get $grades $corner]
set liberty_files [dict get $corner_liberty $corner]
foreach {kind file} [list stage $results/$stage.odb SPEF $spef activity $activity] {
    if {$file ne "" && ![file isfile $file]} {
        error "clocktree: the $kind file $file does not exist"
    }
}
if {$activity ne "" && $corner ne "typical"} {
    error "clocktree: clock power is taken at the typical corner, not at $corner"
}
if {![string is integer -strict $gate_fanout] || $gate_fanout < 1} {
    error "clocktree: CLOCK_GATE_FANOUT must be a whole number of sinks, not $gate_fanout"
}
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

load_stage $stage

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    # Clock wires are estimated with M5's values, as the tree stage does.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set clock [lindex [get_clocks -quiet $clock_name] 0]
if {$clock eq ""} {
    error "clocktree: the constraints define no clock $clock_name"
}
set_propagated_clock $clock
set period [get_property $clock period]
set source [get_full_name [lindex [get_property $clock sources] 0]]

set block [ord::get_db_block]
set source_term [$block findBTerm $source]
if {$source_term eq "NULL" || [$source_term getNet] eq "NULL"} {
    error "clocktree: clock $clock_name has no source port in $stage"
}
set root [$source_term getNet]

puts "clocktree: $grade stage $stage, clock $clock_name of [format %.1f $period] ps, parasitics $parasitics"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Kind of each master by its Liberty view, looked up once
proc cell_kind {master} {
    set name [$master getName]
    if {![dict exists $::cell_kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind macro
        } elseif {$cell eq ""} {
            set kind unknown
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        } else {
            set kind logic
        }
        dict set ::cell_kinds $name $kind
    }
    dict get $::cell_kinds $name
}
set cell_kinds {}

set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} continue
    dict set register_pins [plain_name [get_full_name $pin]] [plain_name [get_full_name $inst]]
}

# The walk goes down from the source port. Every clock pin reached is a sink,
# noted with the nearest clock gate above it and the inverters on its way.
set sinks      {}
set tree_cells {}
set gates      {}
set clock_nets {}
set strays     {}
set queue [list [list $root "" 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate inversions
    lappend clock_nets $net
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set name   [plain_name [$inst getName]]
        set pin    $name/[[$term getMTerm] getName]
        set kind   [cell_kind [$inst getMaster]]
        if {$kind eq "macro"} {
            dict set sinks $pin [list macro $gate $inversions]
            continue
        }
        if {[dict exists $register_pins $pin]} {
            dict set sinks $pin [list register $gate $inversions]
            continue
        }
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
        }
        if {$kind ni {buffer inverter gate} || $output eq "" ||
            ($kind eq "gate" && [[$term getMTerm] getSigType] ne "CLOCK")} {
            lappend strays $pin
            continue
        }
        dict set tree_cells $name [list $kind $gate $net $inst]
        if {$kind eq "gate"} {
            dict set gates $name [list $gate $output]
            lappend queue [list $output $name $inversions]
        } else {
            lappend queue [list $output $gate [expr {$inversions + ($kind eq "inverter")}]]
        }
    }
}

if {![dict size $sinks]} {
    error "clocktree: $clock_name reaches no register or macro clock pin from port $source"
}
if {![dict size $tree_cells]} {
    error "clocktree: $clock_name has no tree in $stage"
}
set missed [lmap pin [dict keys $register_pins] { if {[dict exists $sinks $pin]} continue; set pin }]
if {[llength $missed]} {
    error "clocktree: [llength $missed] register clock pins lie off the tree of $clock_name, as [lrange $missed 0 4]"
}
if {[llength $strays]} {
    puts "clocktree: $grade $clock_name also reaches [llength $strays] pins that are neither sinks nor tree cells,\
          as [lrange $strays 0 4]"
}
set inverted [lmap {pin entry} $sinks { if {[lindex $entry 2] % 2 == 0} continue; set pin }]
if {[llength $inverted]} {
    error "clocktree: [llength $inverted] sinks lie behind an odd number of inverters, as [lrange $inverted 0 4]"
}

# A tree net that the SPEF misses would be timed without its wire.
if {$spef ne ""} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {[regexp -all {Found \d+ (?:unannotated|partially unannotated) drivers} $text] != 2} {
        error "clocktree: the annotation report after reading $spef could not be read"
    }
    set unannotated {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated [plain_name $name] 1 }
    }
    set bare {}
    foreach net $clock_nets {
        set driver [$net getFirstOutput]
        set name [expr {$driver eq "NULL" ? $source : "[plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"}]
        if {[dict exists $unannotated $name]} { lappend bare $name }
    }
    if {[llength $bare]} {
        error "clocktree: $spef leaves [llength $bare] clock nets unannotated, as [lrange $bare 0 4]"
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each sink's arrival is read midway between its early and late rising arrival,
# which takes the derates out for a tree of equal early and late paths.
set arrivals {}
set early_arrivals {}
set late_arrivals {}
set unclocked {}
foreach pin [dict keys $sinks] {
    set object [sta::find_pin $pin]
    set early  [get_property $object arrival_min_rise]
    set late   [get_property $object arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e9 || abs($late) > 1e9} {
        lappend unclocked $pin
        continue
    }
    dict set arrivals       $pin [expr {($early + $late) / 2}]
    dict set early_arrivals $pin $early
    dict set late_arrivals  $pin $late
}

# A clock gate whose enable or test enable is held high passes no rising edge
# in the timer, so its sinks end up here.
if {[llength $unclocked]} {
    set above [lsort -unique [lmap pin $unclocked { lindex [dict get $sinks $pin] 1 }]]
    error "clocktree: [llength $unclocked] sinks have no arrival of $clock_name, as [lrange $unclocked 0 4],\
           behind gates [lrange $above 0 4]"
}

proc spread {times} {
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

proc report_spread {label pins {word spread}} {
    if {![llength $pins]} {
        error "clocktree: no pins for $label"
    }
    lassign [spread [lmap pin $pins { dict get $::arrivals $pin }]] count low mean high
    puts [format "clocktree: %s %-26s %6d pins  min %6.1f  mean %6.1f  max %6.1f  %-6s %5.1f ps" \
              $::grade $label $count $low $mean $high $word [expr {$high - $low}]]
    list $low $mean $high
}

set all_pins      [dict keys $sinks]
set register_list [lmap {pin entry} $sinks { if {[lindex $entry 0] ne "register"} continue; set pin }]
set macro_list    [lmap {pin entry} $sinks { if {[lindex $entry 0] ne "macro"} continue; set pin }]

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------

report_spread "arrival all sinks" $all_pins skew
lassign [report_spread "arrival registers" $register_list skew] - register_mean
report_spread "arrival macro pins" $macro_list skew

foreach {label pins} [list "all sinks" $all_pins registers $register_list "macro pins" $macro_list] {
    set early [tcl::mathfunc::min {*}[lmap pin $pins { dict get $early_arrivals $pin }]]
    set late  [tcl::mathfunc::max {*}[lmap pin $pins { dict get $late_arrivals $pin }]]
    puts [format "clocktree: %s %-26s %6d pins  early min %6.1f  late max %6.1f  spread %5.1f ps" \
              $grade "derated $label" [llength $pins] $early $late [expr {$late - $early}]]
}

# ------------------------------------------------------------------------------
# Tree cells and clock gates
# ------------------------------------------------------------------------------

set counts {buffer 0 inverter 0 gate 0}
dict for {name entry} $tree_cells {
    dict incr counts [lindex $entry 0]
}
puts [format "clocktree: %s tree %d buffers, %d inverters, %d clock gates, %d clock nets" $grade \
          [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] [llength $clock_nets]]

# A gate's fanout counts the sinks that have it as their nearest gate. Its net
# is unbuffered when no buffer or inverter hangs on it.
set buffered_nets {}
dict for {name entry} $tree_cells {
    if {[lindex $entry 0] ne "gate"} { dict set buffered_nets [lindex $entry 2] 1 }
}
set gate_sinks {}
dict for {pin sink} $sinks {
    dict lappend gate_sinks [lindex $sink 1] $pin
}
set gate_rows {}
set fanouts {}
set crowded {}
dict for {name entry} $gates {
    lassign $entry parent output
    set behind [expr {[dict exists $gate_sinks $name] ? [dict get $gate_sinks $name] : {}}]
    set buffered [dict exists $buffered_nets $output]
    set loads 0
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    lappend fanouts [llength $behind]
    if {!$buffered && [llength $behind] > $gate_fanout} { lappend crowded $name [llength $behind] }
    set times [lmap pin $behind { dict get $arrivals $pin }]
    set window [list - -]
    if {[llength $times]} {
        set window [list [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]]
    }
    set master [[[lindex [dict get $tree_cells $name] 3] getMaster] getName]
    lappend gate_rows [join [list $name $master \
                                 [expr {$parent eq "" ? "-" : $parent}] $loads [llength $behind] \
                                 [expr {$buffered ? "yes" : "no"}] {*}$window] \t]
}
if {[dict size $gates]} {
    lassign [spread $fanouts] count low mean high
    puts [format "clocktree: %s gate fanout %d gates  min %d  mean %.1f  max %d sinks" $grade $count $low $mean $high]
} else {
    puts "clocktree: $grade gate fanout, no clock gates"
}
foreach {name count} $crowded {
    puts "clocktree: $grade unbuffered gate $name drives $count sinks, over $gate_fanout"
}
if {![llength $crowded]} {
    puts "clocktree: $grade no unbuffered gate drives over $gate_fanout sinks"
}

# ------------------------------------------------------------------------------
# Gated and free registers
# ------------------------------------------------------------------------------

set gated [lmap pin $register_list { if {[lindex [dict get $sinks $pin] 1] eq ""} continue; set pin }]
set free  [lmap pin $register_list { if {[lindex [dict get $sinks $pin] 1] ne ""} continue; set pin }]
lassign [report_spread "gated registers" $gated] - gated_mean
lassign [report_spread "free registers" $free] - free_mean
puts [format "clocktree: %s gated minus free registers %.1f ps on the mean" $grade [expr {$gated_mean - $free_mean}]]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Port registers are those that capture from an input port of the stream,
# time-of-day or reset interfaces, or launch to an output port of the stream,
# through logic alone. A clock gate's enable can end such a path too and is
# counted aside.
set interfaces {s_axis_* m_axis_* tod_time* rst_n}
set inputs  {}
set outputs {}
foreach port [get_ports -quiet $interfaces] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
if {![llength $inputs] || ![llength $outputs]} {
    error "clocktree: no input or no output port matches $interfaces"
}
set registers_of {}
dict for {pin inst} $register_pins {
    dict set registers_of $inst $pin
}

set capture {}
set gate_enables 0
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set inst [plain_name [get_full_name [$pin instance]]]
    if {[dict exists $registers_of $inst]} {
        dict set capture [dict get $registers_of $inst] 1
    } elseif {[dict exists $gates $inst]} {
        incr gate_enables
    }
}
set launch {}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set name [plain_name [get_full_name $pin]]
    if {[dict exists $register_pins $name]} { dict set launch $name 1 }
}
set port_pins [dict keys [dict merge $capture $launch]]

report_spread "port registers in" [dict keys $capture]
report_spread "port registers out" [dict keys $launch]
lassign [report_spread "port registers" $port_pins] port_low - port_high
set farthest 0.0
foreach pin $port_pins {
    set farthest [expr {max($farthest, abs([dict get $arrivals $pin] - $register_mean))}]
}
puts [format "clocktree: %s port window %.1f to %.1f ps, at most %.1f ps from the registers' mean of %.1f ps" \
          $grade $port_low $port_high $farthest $register_mean]
if {$gate_enables} {
    puts "clocktree: $grade clock gate enables on port paths $gate_enables"
}

# ------------------------------------------------------------------------------
# Switched capacitance and power
# ------------------------------------------------------------------------------

set pin_load  0.0
set wire_load 0.0
foreach net $clock_nets {
    set object [sta::find_net [plain_name [$net getName]]]
    set pin_load  [expr {$pin_load + [get_property $object pin_capacitance]}]
    set wire_load [expr {$wire_load + [get_property $object wire_capacitance]}]
}
set load      [expr {$pin_load + $wire_load}]
set frequency [expr {1e12 / $period}]
set supply    0.7
puts [format "clocktree: %s switched capacitance %.1f fF on %d clock nets (pins %.1f, wires %.1f fF)" \
          $grade $load [llength $clock_nets] $pin_load $wire_load]
puts [format "clocktree: %s switched capacitance at %.3f GHz and %.2f V, C*V^2*f %.2f mW with every clock net\
              switching each cycle" $grade [expr {$frequency * 1e-9}] $supply \
              [expr {$load * 1e-15 * $supply * $supply * $frequency * 1e3}]]

# The activity is the table of a sign-off run: lines of the form
# set "::so::activity(PIN)" {DENSITY DUTY}, pins named with dots, densities per
# second against the session's picoseconds. Only the pins of tree cells and
# gates are taken from it.
if {$activity ne ""} {
    set wanted {}
    dict for {name entry} $tree_cells {
        foreach term [[lindex $entry 3] getITerms] {
            if {![$term isInputSignal] && ![$term isOutputSignal]} continue
            set pin $name/[[$term getMTerm] getName]
            dict set wanted [string map {/ .} $pin] $pin
        }
    }
    set file [open $activity]
    set entries 0
    set annotated {}
    while {[gets $file line] >= 0} {
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
        incr entries
        set name [subst -nocommands -novariables $name]
        if {![dict exists $wanted $name]} continue
        set pin [dict get $wanted $name]
        set_power_activity -pins [sta::find_pin $pin] -density [expr {$density * 1e-12}] -duty $duty
        dict set annotated $pin 1
    }
    close $file
    if {!$entries} {
        error "clocktree: $activity holds no activity table"
    }
    set missing [lmap pin [dict values $wanted] { if {[dict exists $annotated $pin]} continue; set pin }]
    if {[llength $missing]} {
        error "clocktree: $activity lacks [llength $missing] pins of the tree, as [lrange $missing 0 4]"
    }

    set totals {0.0 0.0 0.0 0.0}
    dict for {name entry} $tree_cells {
        set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
        set totals [lmap sum $totals part $power { expr {$sum + $part} }]
    }
    lassign $totals internal switching leakage total
    puts [format "clocktree: %s clock power %.2f mW in %d tree cells and gates with their nets (internal %.2f,\
                  switching %.2f, leakage %.3f mW), the sinks' own clock pin power not counted" \
              $grade [expr {$total * 1e3}] [dict size $tree_cells] [expr {$internal * 1e3}] \
              [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    puts "clocktree: $grade activity of [dict size $annotated] tree pins from $activity"
} elseif {$corner eq "typical"} {
    puts "clocktree: $grade clock power not computed without activity, the switched capacitance stands for it"
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set file [open $report_dir/clock_pins_$corner.tsv w]
puts $file [join {pin kind gate port early late arrival} \t]
foreach pin $all_pins {
    lassign [dict get $sinks $pin] kind gate
    set side [lindex {- in out both} [expr {[dict exists $capture $pin] + 2 * [dict exists $launch $pin]}]]
    puts $file [join [list $pin $kind [expr {$gate eq "" ? "-" : $gate}] $side \
                          [format %.2f [dict get $early_arrivals $pin]] [format %.2f [dict get $late_arrivals $pin]] \
                          [format %.2f [dict get $arrivals $pin]]] \t]
}
close $file

set file [open $report_dir/clock_gates_$corner.tsv w]
puts $file [join {gate cell parent loads sinks buffered earliest latest} \t]
foreach row $gate_rows {
    puts $file $row
}
close $file

puts "clocktree: $grade all figures computed"
