# athwart_bf functional mode

# Hold scan off. The BIST and TAP data-register selects are registers, so
# this file also serves the mbist and tap modes, which then time both
# inputs of every select mux at speed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
