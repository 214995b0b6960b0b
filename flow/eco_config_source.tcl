# ==============================================================================
# eco_config_source.tcl -- configuration source filter on the release database
# ==============================================================================

set ::clock_tree_built 1

source flow/load.tcl
set release $results
load_stage 13_eco {slow fast}
read_spef $release/13_eco.spef

# Slowest clock pin of each clock net on the release's extracted wires. New
# flops go only on leaves that have room (see the chains below).
set leaf_slew [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net [get_full_name $net]
    if {[catch {get_property $pin slew_max} slew] || $slew eq ""} continue
    if {![dict exists $leaf_slew $net] || $slew > [dict get $leaf_slew $net]} {
        dict set leaf_slew $net $slew
    }
}
set slews [lsort -real [dict values $leaf_slew]]
set slew_limit [lindex $slews [expr {[llength $slews] / 2}]]
puts [format "eco: clock leaves up to %.1f ps taken, the slowest at %.1f ps" $slew_limit [lindex $slews end]]

# The stages are saved beside the release's, or in ECO_RESULTS for a trial
if {[info exists ::env(ECO_RESULTS)]} {
    set results $::env(ECO_RESULTS)
    file mkdir $results
}

set block    [ord::get_db_block]
set database [ord::get_db]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every cell of the release is recorded with its master, so that the repair
# below can tell new and resized cells from the rest.
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Registers by their RTL name, without the escapes and the type suffix of
# synthesis (u_config/run_state[0] for u_config\/run_state\[0\]$_DFFE_PP_).
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    regsub {\$_\w+$} [plain_name [$inst getName]] {} name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the release" }
    dict get $::registers $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Cell creation
# ------------------------------------------------------------------------------

# Every new gate is named eco_source_N and drives the net eco_source_N_y. A pin
# list is given in pairs of pin and net; the output is Y.
set new_cells {}
set new_flops {}
set serial 0

proc gate {kind args} {
    set master [$::database findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "eco: no master $kind" }
    set name eco_source_[incr ::serial]
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $args {
        if {$net eq "" || $net eq "NULL"} { error "eco: $name pin $pin has no net" }
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block ${name}_y]
    [$inst findITerm Y] connect $output
    lappend ::new_cells $inst
    return $output
}

proc inverse {net} { gate INVx1 A $net }

# A new register is a scan flop from the start, named as synthesis names it.
# Its data pin is connected later, once its logic exists.
proc new_register {name} {
    set master [$::database findMaster SDFHx1_ASAP7_75t_R]
    regsub -all {([/\[\]])} $name {\\\1} escaped
    set type [expr {[string match {u_stream_in/source_*} $name] || [string match {u_label_scan/*} $name] ? {$_DFF_P_} : {$_DFFE_PP_}}]
    set inst [odb::dbInst_create $::block $master $escaped$type]
    set output [odb::dbNet_create $::block eco_source_[incr ::serial]_q]
    [$inst findITerm QN] connect $output
    lappend ::new_cells $inst
    lappend ::new_flops $inst
    dict set ::registers $name $inst
    return $inst
}

proc inverted {name} { [[register $name] findITerm QN] getNet }

# The value of a register is its QN inverted, made once.
proc value {name} {
    if {![dict exists $::values $name]} {
        dict set ::values $name [inverse [inverted $name]]
    }
    dict get $::values $name
}
set values [dict create]

proc connect_data {name net} { [[register $name] findITerm D] connect $net }

# The data pin of a release register is moved to a new net. The old net keeps
# its other loads and feeds the new logic.
proc take_data {name} {
    set term [[register $name] findITerm D]
    set net [$term getNet]
    $term disconnect
    return $net
}

# AND of any number of nets, as a tree of four-input gates
proc and_tree {nets} {
    while {[llength $nets] > 1} {
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index 4} {
            set group [lrange $nets $index [expr {$index + 3}]]
            switch [llength $group] {
                1 { lappend next [lindex $group 0] }
                2 { lappend next [gate AND2x2 A [lindex $group 0] B [lindex $group 1]] }
                3 { lappend next [gate AND3x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
                4 { lappend next [gate AND4x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3]] }
            }
        }
        set nets $next
    }
    lindex $nets 0
}

proc or_tree {nets} {
    while {[llength $nets] > 1} {
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index 4} {
            set group [lrange $nets $index [expr {$index + 3}]]
            switch [llength $group] {
                1 { lappend next [lindex $group 0] }
                2 { lappend next [gate OR2x2 A [lindex $group 0] B [lindex $group 1]] }
                3 { lappend next [gate OR3x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
                4 { lappend next [gate OR4x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3]] }
            }
        }
        set nets $next
    }
    lindex $nets 0
}

# ------------------------------------------------------------------------------
# Reset, stream pins
# ------------------------------------------------------------------------------

# The block reset is the inverted output of the second reset flop. Its buffer
# tree is followed so that each new reset load takes a nearby branch.
set reset_root [inverted reset_sync_2]
set reset_nets {}
set pending [list $reset_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend reset_nets $net
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend pending [[$inst findITerm Y] getNet]
    }
}
puts "eco: reset tree of [llength $reset_nets] nets"

proc reset_near {x y} {
    set best ""
    set distance inf
    foreach net $::reset_nets {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [centre [$term getInst]] cx cy
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$d < $distance} { set best $net; set distance $d }
        }
    }
    return $best
}

# Each input pin of the stream enters through a port buffer, whose output
# feeds the input skid.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    while {1} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend loads $term }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

lassign [centre [register u_stream_in/head_valid]] west_x west_y
lassign [centre [register u_config/run_state\[0\]]] config_x config_y
set reset_west   [reset_near $west_x $west_y]
set reset_config [reset_near $config_x $config_y]

# ------------------------------------------------------------------------------
# Configuration unit: head command decode
# ------------------------------------------------------------------------------

# Commands 7 and 8 of the register space are recognized in each of the four
# queue entries, and the read pointer selects one. Bits of an entry: code
# 378:371, address 362:331, data 330:267.
set code_lsb    371
set address_lsb 331
set data_lsb    267

proc entry_bit {entry bit} { inverted "u_config/command_queue\[$entry\]\[$bit\]" }

set pointer_inverted [list [inverted u_config/command_read_pointer\[0\]] [inverted u_config/command_read_pointer\[1\]]]
set pointer          [list [value u_config/command_read_pointer\[0\]] [value u_config/command_read_pointer\[1\]]]
set select [list \
    [gate AND2x2 A [lindex $pointer_inverted 1] B [lindex $pointer_inverted 0]] \
    [gate AND2x2 A [lindex $pointer_inverted 1] B [lindex $pointer 0]] \
    [gate AND2x2 A [lindex $pointer 1]          B [lindex $pointer_inverted 0]] \
    [gate AND2x2 A [lindex $pointer 1]          B [lindex $pointer 0]]]

# Head value of a bit whose four entries are given inverted. The select is
# one-hot, so the inverted choice of the inverted bits is the bit.
proc head_of_inverted {nets} {
    lassign $::select zero one two three
    set first [gate AO222x2 A1 $zero A2 [lindex $nets 0] B1 $one B2 [lindex $nets 1] C1 $two C2 [lindex $nets 2]]
    gate AOI21x1 A1 $three A2 [lindex $nets 3] B $first
}

proc head_of {nets} {
    lassign $::select zero one two three
    set first [gate AO222x2 A1 $zero A2 [lindex $nets 0] B1 $one B2 [lindex $nets 1] C1 $two C2 [lindex $nets 2]]
    gate AO21x1 A1 $three A2 [lindex $nets 3] B $first
}

# An entry is a READ (code 1) or WRITE (code 2) of register 7 or 8 when code
# bits 7:2 and address bits 31:4 are zero and the low nibble is 0111 or 1000.
set hits {}
for {set entry 0} {$entry < 4} {incr entry} {
    set zeros {}
    for {set bit 2} {$bit < 8} {incr bit} { lappend zeros [entry_bit $entry [expr {$code_lsb + $bit}]] }
    for {set bit 4} {$bit < 32} {incr bit} { lappend zeros [entry_bit $entry [expr {$address_lsb + $bit}]] }
    set high_zero [and_tree $zeros]

    set read_or_write [gate XOR2x1 A [entry_bit $entry $code_lsb] B [entry_bit $entry [expr {$code_lsb + 1}]]]

    set nibble [lmap bit {0 1 2 3} { entry_bit $entry [expr {$address_lsb + $bit}] }]
    set seven [gate AND2x2 A [gate NOR3x1 A [lindex $nibble 0] B [lindex $nibble 1] C [lindex $nibble 2]] B [lindex $nibble 3]]
    set eight [gate AND4x1 A [inverse [lindex $nibble 3]] B [lindex $nibble 0] C [lindex $nibble 1] D [lindex $nibble 2]]
    set index_hit [gate OR2x2 A $seven B $eight]

    lappend hits [gate AND3x1 A $high_zero B $read_or_write C $index_hit]
}
set hit    [head_of $hits]
set write  [head_of_inverted [lmap entry {0 1 2 3} { entry_bit $entry [expr {$code_lsb + 1}] }]]
set eighth [head_of_inverted [lmap entry {0 1 2 3} { entry_bit $entry [expr {$address_lsb + 3}] }]]

set head_data {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend head_data [head_of_inverted [lmap entry {0 1 2 3} { entry_bit $entry [expr {$data_lsb + $bit}] }]]
}

# The command starts as in the release: sequencer idle, a command queued, room
# for its answer and no BIST start in flight. A register command finishes in
# the cycle it starts.
set idle_and_room [gate AND4x1 A [inverted u_config/run_state\[0\]] B [inverted u_config/run_state\[1\]] \
                              C [inverted u_config/answer_count\[1\]] D [inverted u_config/bist_cfg_start]]
set queued [gate NAND3x1 A [inverted u_config/command_count\[0\]] B [inverted u_config/command_count\[1\]] \
                        C [inverted u_config/command_count\[2\]]]
set start  [gate AND2x2 A $idle_and_room B $queued]
set go     [gate AND2x2 A $start B $hit]

set go_write      [gate AND2x2 A $go B $write]
set not_eighth    [inverse $eighth]
set config_reset  [inverse $reset_config]
set write_source  [gate AND3x1 A $go_write B $not_eighth C $config_reset]
set keep_source   [gate NOR2x1 A $reset_config B $write_source]
set write_refused [gate AND3x1 A $go_write B $eighth C $config_reset]
set keep_refused  [gate NOR2x1 A $reset_config B $write_refused]

# ------------------------------------------------------------------------------
# Configuration unit: registers 7 and 8
# ------------------------------------------------------------------------------

for {set bit 0} {$bit < 10} {incr bit} { new_register u_config/config_source_tunnel\[$bit\] }
new_register u_config/config_source_enable
for {set bit 0} {$bit < 32} {incr bit} { new_register u_config/config_refused\[$bit\] }
new_register u_label_scan/p1_refused

for {set bit 0} {$bit < 10} {incr bit} {
    set name u_config/config_source_tunnel\[$bit\]
    connect_data $name [gate AO22x1 A1 $write_source A2 [lindex $head_data $bit] B1 $keep_source B2 [value $name]]
}
set enable_write [gate AND2x2 A $go_write B $not_eighth]
connect_data u_config/config_source_enable \
    [gate AO221x1 A1 $enable_write A2 [lindex $head_data 16] B1 [inverse $enable_write] \
                  B2 [value u_config/config_source_enable] C $reset_config]

# Saturating count of refusals. The carry into each bit is the refusal AND
# every bit below it. Each nibble's carry is made from the nibbles below it in
# a tree of its own, so no carry ripples, and the count holds at all ones.
set count {}
for {set bit 0} {$bit < 32} {incr bit} { lappend count [value u_config/config_refused\[$bit\]] }
set nibble_all {}
set below {}
for {set nibble 0} {$nibble < 8} {incr nibble} {
    set bits [lrange $count [expr {4 * $nibble}] [expr {4 * $nibble + 3}]]
    lappend below [list "" [lindex $bits 0] \
                       [gate AND2x2 A [lindex $bits 0] B [lindex $bits 1]] \
                       [gate AND3x1 A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]]]
    lappend nibble_all [gate AND4x1 A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]
}
set all_ones  [and_tree $nibble_all]
set increment [gate NOR2x1 A [inverted u_label_scan/p1_refused] B $all_ones]

for {set nibble 0} {$nibble < 8} {incr nibble} {
    set carry_in [and_tree [concat [list $increment] [lrange $nibble_all 0 [expr {$nibble - 1}]]]]
    for {set step 0} {$step < 4} {incr step} {
        set bit [expr {4 * $nibble + $step}]
        set carry [expr {$step == 0 ? $carry_in : [gate AND2x2 A $carry_in B [lindex $below $nibble $step]]}]
        set sum [gate XNOR2x1 A [inverted u_config/config_refused\[$bit\]] B $carry]
        connect_data u_config/config_refused\[$bit\] \
            [gate AO22x1 A1 $write_refused A2 [lindex $head_data $bit] B1 $keep_refused B2 $sum]
    }
}

# ------------------------------------------------------------------------------
# Configuration unit: answers of commands 7 and 8
# ------------------------------------------------------------------------------

# In the release these commands were answered BAD_ADDRESS (status 1) with zero
# data. The entry that the answer enters gets status 0 and the value read, or
# the data written, ORed onto its data bits. Entry bits: status 365:363, data
# 330:267.
set read_eighth  [gate AND2x2 A [inverse $write] B $eighth]
set read_seventh [gate NOR2x1 A $write B $eighth]

set answer_value {}
for {set bit 0} {$bit < 32} {incr bit} {
    set source ""
    if {$bit < 10} {
        set source [value u_config/config_source_tunnel\[$bit\]]
    } elseif {$bit == 16} {
        set source [value u_config/config_source_enable]
    }
    if {$source ne ""} {
        lappend answer_value [gate AO222x2 A1 $write A2 [lindex $head_data $bit] B1 $read_eighth B2 [lindex $count $bit] \
                                           C1 $read_seventh C2 $source]
    } else {
        lappend answer_value [gate AO22x1 A1 $write A2 [lindex $head_data $bit] B1 $read_eighth B2 [lindex $count $bit]]
    }
}

set pointer_low [inverted u_config/answer_write_pointer]
set entry_load [list [gate AND2x2 A $go B $pointer_low] [gate AND2x2 A $go B [inverse $pointer_low]]]
for {set entry 0} {$entry < 2} {incr entry} {
    set load [lindex $entry_load $entry]
    set load_write [gate AND2x2 A $load B $write]

    set name "u_config/answer_queue\[$entry\]\[363\]"
    connect_data $name [gate AND2x2 A [take_data $name] B [inverse $load]]

    for {set bit 0} {$bit < 64} {incr bit} {
        set name "u_config/answer_queue\[$entry\]\[[expr {267 + $bit}]\]"
        set old [take_data $name]
        if {$bit < 32} {
            connect_data $name [gate AO21x1 A1 $load A2 [lindex $answer_value $bit] B $old]
        } else {
            connect_data $name [gate AO21x1 A1 $load_write A2 [lindex $head_data $bit] B $old]
        }
    }
}

# ------------------------------------------------------------------------------
# Stream in: register copy and refusal bit
# ------------------------------------------------------------------------------

for {set bit 0} {$bit < 10} {incr bit} { new_register u_stream_in/source_tunnel\[$bit\] }
new_register u_stream_in/source_enable
new_register u_stream_in/head_refused
new_register u_stream_in/spare_refused

for {set bit 0} {$bit < 10} {incr bit} {
    connect_data u_stream_in/source_tunnel\[$bit\] \
        [gate NOR2x1 A $reset_west B [inverted u_config/config_source_tunnel\[$bit\]]]
}
connect_data u_stream_in/source_enable [gate OR2x2 A $reset_west B [value u_config/config_source_enable]]

# The refusal of the beat at the pins, from the copy of the acceptance cycle.
# A pin bit XOR the inverted copy bit is one where they agree.
set agrees {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend agrees [gate XOR2x1 A [port_net s_axis_tuser\[$bit\]] B [inverted u_stream_in/source_tunnel\[$bit\]]]
}
set store_refused [gate NOR2x1 A [inverted u_stream_in/source_enable] B [and_tree $agrees]]

# The skid moves as in the release: the head loads when it leaves or is empty,
# from the spare when that is full, and an empty spare takes the pins.
set admit_free  [gate AND2x2 A [value u_stream_out/admit_ok] B [inverted u_stream_in/second_due]]
set head_move   [gate OR2x2 A [inverted u_stream_in/head_valid] B $admit_free]
set spare_load  [gate OR2x2 A $head_move B [inverted u_stream_in/spare_valid]]

set spare_refused [value u_stream_in/spare_refused]
connect_data u_stream_in/spare_refused \
    [gate AO22x1 A1 $spare_load A2 $store_refused B1 [inverse $spare_load] B2 $spare_refused]

# The pins reach the head through one gate, because their input budget is
# the tightest. The selects come from registers alone.
set from_spare [gate AND2x2 A $head_move B [value u_stream_in/spare_valid]]
set from_pins  [gate AND2x2 A $head_move B [inverted u_stream_in/spare_valid]]
set head_refused [value u_stream_in/head_refused]
connect_data u_stream_in/head_refused \
    [gate AO222x2 A1 $from_spare A2 $spare_refused B1 $from_pins B2 $store_refused \
                  C1 [inverse $head_move] C2 $head_refused]

# ------------------------------------------------------------------------------
# Label scanner: refused packets go on as data
# ------------------------------------------------------------------------------

# p1_config loses a refused packet, and p1_valid takes it, so it is counted.
# Both data nets already hold the reset and the first-beat condition.
set config_next [take_data u_label_scan/p1_config]
set valid_next  [take_data u_label_scan/p1_valid]
set refused     [gate AND2x2 A $config_next B $head_refused]
connect_data u_label_scan/p1_config  [gate AND2x2 A $config_next B [inverted u_stream_in/head_refused]]
connect_data u_label_scan/p1_valid   [gate OR2x2 A $valid_next B $refused]
connect_data u_label_scan/p1_refused $refused

puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# A new cell starts at the mean of the cells it shares a net with, over a few
# passes so that new cells follow each other. Wide nets (the decode and load
# signals) would pull towards their middle and are left out, except for a cell
# that has no other neighbour.
set position [dict create]
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $position $neighbour]} continue
            if {[dict exists $start_masters [$neighbour getName]]} {
                dict set position $neighbour [centre $neighbour]
            }
        }
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    set widest [expr {$pass < 6 ? 16 : 1000}]
    foreach inst $new_cells {
        if {$pass >= 6 && [dict exists $position $inst]} continue
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $position $neighbour]} continue
                lassign [dict get $position $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
set unplaced 0
foreach inst $new_cells {
    if {![dict exists $position $inst]} { incr unplaced; continue }
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
if {$unplaced} { error "eco: $unplaced new cells have no placed neighbour" }

# ------------------------------------------------------------------------------
# Clock, scan enable and chains of the new flops
# ------------------------------------------------------------------------------

# Nets of the free-running clock, from the port through the tree's buffers.
# Clock gates end the walk, so no new flop lands on a gated branch.
set clock_nets [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set clock_nets $net 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend pending [[$inst findITerm Y] getNet]
    }
}

# The chains are traced from their scan inputs so that each flop knows its
# chain. A scan output may reach the next scan input through buffers or
# inverters, beside its functional loads.
proc scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chain_of [dict create]
set chain_length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] > 1} { error "eco: chain $chain splits after $length flops" }
        if {![llength $loads]} break
        set flop [lindex $loads 0]
        dict set chain_of $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend chain_length $length
}
puts "eco: release chains of [tcl::mathfunc::min {*}$chain_length] to [tcl::mathfunc::max {*}$chain_length] flops"

# Each new flop goes into the chain of the nearest ungated flop, ahead of it,
# and takes its clock and scan enable nets. No chain takes more than a few, so
# the chains stay balanced. New flops placed by their data alone sat up to
# 20 um from their leaf and broke the clock slew limit at TT, so each new flop
# moves next to that flop, a leaf takes one new flop at most, and only a leaf
# whose slowest sink lies below the median of the clock nets.
set chain_added [lrepeat $scan_chains 0]
set chain_limit [expr {([llength $new_flops] + $scan_chains - 1) / $scan_chains + 2}]
set leaf_taken  [dict create]
set candidates {}
dict for {inst chain} $chain_of {
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_nets $clock]} continue
    if {![dict exists $leaf_slew [$clock getName]] || [dict get $leaf_slew [$clock getName]] > $slew_limit} continue
    lappend candidates [list $inst {*}[centre $inst] $chain $clock]
}
foreach flop $new_flops {
    lassign [dict get $position $flop] x y
    set best ""
    set distance inf
    foreach candidate $candidates {
        lassign $candidate inst cx cy chain clock
        if {[lindex $chain_added $chain] >= $chain_limit || [dict exists $leaf_taken $clock]} continue
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $distance} { set best $inst; set distance $d }
    }
    set chain [dict get $chain_of $best]
    lset chain_added $chain [expr {[lindex $chain_added $chain] + 1}]
    dict set leaf_taken [[$best findITerm CLK] getNet] 1

    # The new flop sits beside the flop whose leaf it shares, to keep the
    # leaf's wire short.
    lassign [centre $best] best_x best_y
    $flop setLocation $best_x $best_y
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set scan_input [$best findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $previous
    $scan_input connect [[$flop findITerm QN] getNet]
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {[lindex $chain_length $chain] + [lindex $chain_added $chain]}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "eco: chains of %d to %d flops, spread %.2f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

# The shift simulation takes these lengths in place of equal strips
set file [open $results/config_source_chains.txt w]
puts $file [join $lengths \n]
close $file

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only new cells move. Every cell of the release is locked around it.
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

save_stage config_source_1_patch

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

set fill_masters {}
foreach vt {R L SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc route_and_fill {stage} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $::results/${stage}_drc.rpt -verbose 1
    filler_placement $::fill_masters
    global_connect
    check_placement -verbose
    check_supply_pins
    save_stage $stage
}

proc extracted_timing {stage} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$stage.spef
    read_spef $::results/$stage.spef
    report_corners
    report_check_types -max_slew -max_capacitance -max_fanout
}

route_and_fill config_source_2_route
extracted_timing config_source_2_route

# ------------------------------------------------------------------------------
# Hold and design rules on extracted wires
# ------------------------------------------------------------------------------

# Only ends that miss on extracted wires are mended, and only the new logic
# changes. The release cells are kept from resizing, so that none of them has
# to move, and stay locked while the new buffers are legalized.
remove_fillers
global_route -start_incremental
set kept {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend kept $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Design rules with margins, because the sign-off extraction read 320.3 ps of
# slew on a new input where the flow's read 307 ps, against a limit of 320. The
# test controls are freed for it as in the release's repair.
foreach mode [dict keys $mode_sdc_files] {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en bist_mode}]
}
repair_design -slew_margin 20 -cap_margin 20
read_mode_constraints
repair_timing -setup -setup_margin 25 -skip_gate_cloning
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

route_and_fill config_source_3_final
write_verilog -remove_cells $fill_masters $results/config_source_3_final.v
extracted_timing config_source_3_final
report_design_area
report_clock_arrivals
