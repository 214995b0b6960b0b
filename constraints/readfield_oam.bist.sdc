# ==============================================================================
# readfield_oam.bist.sdc -- memory BIST at full speed
# ==============================================================================

set clock_period 889

# The collars follow the controllers, not the scan bypass.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low outside scan shift.
set_case_analysis 0 [get_ports scan_en]
# BIST mode lets bist_start run the three controllers.
set_case_analysis 1 [get_ports bist_mode]
# The scan inputs are held low outside scan shift. They reach only the scan pins
# of flops, which have no check while scan_en is low.
set_case_analysis 0 [get_ports scan_in*]

source constraints/readfield_oam.sdc
source constraints/readfield_oam.stream.sdc

# ------------------------------------------------------------------------------
# BIST ports, south edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 445 [get_ports bist_start]
set_input_delay  {*}$outside -min 0   [get_ports bist_start]
set_output_delay {*}$outside -max 445 [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0   [get_ports {bist_done bist_fail}]

# ------------------------------------------------------------------------------
# Scan outputs, south edge
# ------------------------------------------------------------------------------

# The scan outputs have no budget in this mode, because the chip reads them only
# while the chains shift. One period bounds them instead.
set_max_delay -ignore_clock_latency $clock_period -to [get_ports scan_out*]
