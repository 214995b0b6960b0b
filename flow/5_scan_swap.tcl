# ==============================================================================
# 5_scan_swap.tcl -- plain flops replaced by their scan twins
# ==============================================================================

source flow/load.tcl
load_stage 4_grid

set block    [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SDFH has the pins of DFFHQN plus SE and SI, and only QN, so the functional
# nets move across unchanged and the chains shift inverted data. The scan input
# stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue
    set new_master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
global_connect

# Test enables of the inferred clock gates
# Synthesis ties the test enable of the gates that it infers low. Each is
# joined to scan_mode, as in the gates that the RTL places, so that every
# gated register shifts and captures in scan mode. A tie cell left without a
# load goes. The equivalence check holds scan_mode low, which these gates'
# enables need.
set scan_mode [[$block findBTerm scan_mode] getNet]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $test_enable disconnect
    $test_enable connect $scan_mode
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    incr joined
}
puts "scan: $joined clock gate test enables joined to scan_mode"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "scan: $left flops have no scan twin"
}

save_stage 5_scan_swap
