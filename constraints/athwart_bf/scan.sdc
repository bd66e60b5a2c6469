# athwart_bf scan ports

# Chains and scan controls at 45% of the core clock's period
set scan_outside [expr {0.45 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay -max $scan_outside {*}$core_reference $scan_inputs
set_input_delay -min 0.0 {*}$core_reference $scan_inputs
set_output_delay -max $scan_outside {*}$core_reference [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$core_reference [get_ports {scan_out[*]}]
