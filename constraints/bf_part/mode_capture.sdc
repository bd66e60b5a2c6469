# bf_part scan capture mode

# Capture at speed with the tester's reset control
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
