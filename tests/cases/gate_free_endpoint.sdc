# ==============================================================================
# gate_free_endpoint.sdc -- stream valid output left without a budget
# ==============================================================================

unset_output_delay -clock clk [get_ports m_axis_tvalid]
