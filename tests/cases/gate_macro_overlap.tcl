# ==============================================================================
# gate_macro_overlap.tcl -- counter bank 1 moved onto bank 0
# ==============================================================================

set bank [[ord::get_db_block] findInst {u_memories\/u_counter_bank_1\/u_macro}]
$bank setPlacementStatus PLACED
$bank setLocation [ord::microns_to_dbu 5.022] [[$bank getBBox] yMin]
$bank setPlacementStatus FIRM
