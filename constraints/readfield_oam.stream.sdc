# ==============================================================================
# readfield_oam.stream.sdc -- stream, time of day and reset budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Stream in, west edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 355 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 445 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Stream out, east edge
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 445 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0   [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$outside -max 355 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Time of day and reset, south edge
# ------------------------------------------------------------------------------

set_input_delay {*}$outside -max 490 [get_ports tod_time*]
set_input_delay {*}$outside -min 0   [get_ports tod_time*]
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
