# ==============================================================================
# gate_grid_unreached.tcl -- tap cell placed in a macro halo
# ==============================================================================

# The halo beside the result store has no rows, so no rail reaches this cell.
set block [ord::get_db_block]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] stray_tap]
$tap setLocation [ord::microns_to_dbu 18.036] [ord::microns_to_dbu 40.5]
$tap setPlacementStatus PLACED
global_connect
