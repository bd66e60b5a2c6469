# athwart_bf resets under scan

# Time the resets from the tester, which drives them through the scan
# bypass of each synchronizer
set_input_delay -max $scan_outside {*}$core_reference [get_ports rst_n]
set_input_delay -min 0.0 {*}$core_reference [get_ports rst_n]
set_input_delay -max $apb_outside {*}$apb_reference [get_ports presetn]
set_input_delay -min 0.0 {*}$apb_reference [get_ports presetn]
