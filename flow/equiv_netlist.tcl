# ==============================================================================
# equiv_netlist.tcl -- placed netlist without scan outputs
# ==============================================================================

# EQUIV_NETLIST names the copy. The RTL ties the scan outputs low and the
# chains drive them after stitching, so they are compared in no mode and are
# taken off the copy, as they are off the reference. The flow holds the port
# nets, so each is released first.

source flow/settings.tcl

read_db $results/8_detail_place.odb

set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$term getName]]} {
        [$term getNet] setDoNotTouch 0
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}

write_verilog $::env(EQUIV_NETLIST)
