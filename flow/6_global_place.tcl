# ==============================================================================
# 6_global_place.tcl -- first global placement
# ==============================================================================

source flow/load.tcl
load_stage 5_scan_swap

global_placement -density $place_density -timing_driven -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
