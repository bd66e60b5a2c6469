# athwart_bf implementation constraints

# Leave scan_mode and scan_en free, so that repair sees the shift paths.
# Paths count from the project's root, where every tool is started.
source constraints/athwart_bf/clock_core.sdc
source constraints/athwart_bf/crossings.sdc
source constraints/athwart_bf/drivers.sdc
source constraints/athwart_bf/interface.sdc
source constraints/athwart_bf/scan.sdc
source constraints/athwart_bf/reset.sdc

# Give the scan controls four core periods. They change only between
# shift and capture, at the tester's 40 ns rate, and a single period
# would make repair buffer their whole fanout for a path that never runs
# at speed.
set_multicycle_path -setup 4 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en scan_mode}]
