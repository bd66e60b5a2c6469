# bf_part scan ports

# Chain segments and scan controls at the boundary budget
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay -max $outside {*}$reference $scan_inputs
set_input_delay -min 0.0 {*}$reference $scan_inputs
set_output_delay -max $outside {*}$reference [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$reference [get_ports {scan_out[*]}]
