# ==============================================================================
# ir_drop.tcl -- static IR drop at the specification's macro powers
# ==============================================================================

# Cell powers come from the workload activity of the sign-off run, read from
# its instance power report (IR_POWER). Each macro draws the specification's
# figure in place of its view's, 2.0 mW a counter bank and 1.0 mW any other
# (IR_COUNTER_MW and IR_MACRO_MW replace them). The block is fed over its M9
# pins, at the typical supply of 0.7 V.

source flow/settings.tcl

set power_file build/signoff/readfield_oam/power/instances.tsv
set counter_mw 2.0
set macro_mw   1.0
set stage      13_eco
foreach {name variable} {IR_POWER power_file IR_COUNTER_MW counter_mw IR_MACRO_MW macro_mw IR_STAGE stage} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set supply  0.7
set limit   3.0
set scratch [file join [file dirname $power_file] ir_drop]
file mkdir $scratch

foreach file $liberty_files {
    read_liberty $file
}
read_db $results/$stage.odb
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. They take M7's sheet resistance,
# scaled to their own minimum width.
source $platform/setRC.tcl
set tech [[ord::get_db] getTech]
set m7_sheet [expr {1.25311E-02 * [ord::dbu_to_microns [[$tech findLayer M7] getWidth]]}]
foreach layer {M8 M9} {
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set_layer_rc -layer $layer -resistance [expr {$m7_sheet / $width}]
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set counts {cells 0 macros 0}
set total 0.0
set file [open $power_file]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "ir: $power_file is no instance power report"
}
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell
    set watts [lindex [split $line \t] end]
    if {$cell eq "fakeregfile_128x64"} {
        set watts [expr {$counter_mw * 1e-3}]
        dict incr counts macros
    } elseif {$cell in $macro_masters} {
        set watts [expr {$macro_mw * 1e-3}]
        dict incr counts macros
    } else {
        dict incr counts cells
    }
    if {$watts == 0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ir: $name of the power report is not in $stage"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
close $file
if {[dict get $counts macros] != 21} {
    error "ir: [dict get $counts macros] macros in $power_file, 21 expected"
}
puts [format "ir: %d cells and %d macros, %.1f mW" [dict get $counts cells] [dict get $counts macros] [expr {$total * 1e3}]]

# ------------------------------------------------------------------------------
# Drop on each rail
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failures 0
foreach net {VDD VSS} {
    set voltages $scratch/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages

    set worst 0.0
    set place ""
    set file [open $voltages]
    gets $file header
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place "$inst ($x, $y)"
        }
    }
    close $file
    if {$place eq ""} {
        error "ir: no voltages for $net in $voltages"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set ok [expr {$percent <= $limit}]
    if {!$ok} { incr failures }
    puts [format "ir: %-4s %s %.2f%% (%.1f mV, at most %.0f%%) at %s" [expr {$ok ? "PASS" : "FAIL"}] \
              $net $percent [expr {$worst * 1e3}] $limit $place]
}
if {$failures} {
    error "ir: $failures rails over the limit"
}
puts "ir: both rails within $limit%"
