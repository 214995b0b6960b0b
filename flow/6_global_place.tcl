# ==============================================================================
# 6_global_place.tcl -- first global placement
# ==============================================================================

source flow/load.tcl
load_stage 5_scan_swap

global_placement -density $place_density -timing_driven -random_seed $place_seed
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

check_macros
check_supply_pins
check_modes 1

save_stage 6_global_place
