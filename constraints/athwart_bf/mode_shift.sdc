# athwart_bf scan shift mode

# Select the tester's reset control. scan_en stays free, so that its own
# net is timed at the shift period together with both inputs of every
# scan mux.
set_case_analysis 1 [get_ports scan_mode]
