# ==============================================================================
# readfield_oam.shift.sdc -- scan shift at 250 MHz
# ==============================================================================

set clock_period 4000

# Test mode puts the collars on their bypass and the clock gates open.
set_case_analysis 1 [get_ports scan_mode]
# The BIST controllers stay idle while the chains shift.
set_case_analysis 0 [get_ports bist_mode]
# The tester holds the stream, time of day, reset and BIST inputs steady in
# shift and capture, and the collars hold the macros, so they are held low for
# the timer and carry no budget in this mode.
set_case_analysis 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
# Ready from the traffic manager is held low alike.
set_case_analysis 0 [get_ports m_axis_tready]
# The time of day is held low alike.
set_case_analysis 0 [get_ports tod_time*]
# The reset is held inactive, which is high, so the shifted state is not cleared.
set_case_analysis 1 [get_ports rst_n]
# bist_start is held low, as bist_mode is.
set_case_analysis 0 [get_ports bist_start]

source constraints/readfield_oam.sdc

# ------------------------------------------------------------------------------
# Scan ports, south edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
# The tester switches scan_en between shift and capture, so it is left free
# and carries the budget of the scan inputs to every scan flop's SE pin.
set_input_delay  {*}$outside -max 1000 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Stream and BIST outputs
# ------------------------------------------------------------------------------

# The stream and BIST outputs toggle with the shifted data and have no budget in
# this mode. One shift period bounds them instead.
set_max_delay -ignore_clock_latency $clock_period -to [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
# Ready to the parser is bounded alike.
set_max_delay -ignore_clock_latency $clock_period -to [get_ports s_axis_tready]
# The BIST status is bounded alike.
set_max_delay -ignore_clock_latency $clock_period -to [get_ports {bist_done bist_fail}]
