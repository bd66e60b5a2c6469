# bf_part scan capture mode

# Capture at speed with the reset held off. The tester changes rst_n
# only while shifting, through the synchronizer's scan bypass, so no
# reset edge is launched in a capture cycle.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
