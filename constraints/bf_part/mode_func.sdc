# bf_part functional mode

# Hold scan off. The BIST and TAP selects are registers inside the
# partition, so this file also serves the mbist and tap modes, which then
# time both inputs of every collar mux at speed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
