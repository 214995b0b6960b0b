# ==============================================================================
# gate_unmatched_port.sdc -- budget on a port the design lacks
# ==============================================================================

set_input_delay {*}$outside -max 355 [get_ports s_axis_tfirst]
