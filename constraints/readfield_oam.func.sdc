# ==============================================================================
# readfield_oam.func.sdc -- functional mode
# ==============================================================================

set clock_period 889

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low outside scan shift.
set_case_analysis 0 [get_ports scan_en]
# The BIST pins control nothing outside BIST mode.
set_case_analysis 0 [get_ports bist_mode]
# The chip holds bist_start low outside BIST mode.
set_case_analysis 0 [get_ports bist_start]
# The scan inputs are held low outside scan shift. They reach only the scan pins
# of flops, which have no check while scan_en is low.
set_case_analysis 0 [get_ports scan_in*]

source constraints/readfield_oam.sdc
source constraints/readfield_oam.stream.sdc

# ------------------------------------------------------------------------------
# Test outputs, south edge
# ------------------------------------------------------------------------------

# The scan outputs and the BIST status have no budget in this mode, because the
# chip reads them only in their own test modes. One period bounds them instead.
set_max_delay -ignore_clock_latency $clock_period -to [get_ports scan_out*]
# The BIST status can change after a start by configuration, and is bounded alike.
set_max_delay -ignore_clock_latency $clock_period -to [get_ports {bist_done bist_fail}]
