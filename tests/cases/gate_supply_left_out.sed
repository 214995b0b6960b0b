# ==============================================================================
# gate_supply_left_out.sed -- ground connection dropped from the grid stage
# ==============================================================================

/add_global_connection -net VSS/d
