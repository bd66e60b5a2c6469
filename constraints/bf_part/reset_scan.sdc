# bf_part core reset under scan

# Time the reset from the tester, which drives it through the scan bypass
set_input_delay -max $outside {*}$reference [get_ports rst_n]
set_input_delay -min 0.0 {*}$reference [get_ports rst_n]
