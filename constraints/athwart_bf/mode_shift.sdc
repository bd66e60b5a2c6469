# athwart_bf scan shift mode

# Select the tester's reset control and hold scan_en at 1, as the tester
# does through every shift. Left free, it put the half-cycle capture of
# the TAP's falling-edge TDO registers from scan_en (7.2 ns short at the
# 45% budget) into the shift checks. scan_en changes only between shift
# and capture.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
