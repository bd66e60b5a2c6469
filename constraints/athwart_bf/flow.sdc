# athwart_bf implementation constraints

# Leave scan_mode and scan_en free, so that repair sees the shift paths.
# Paths count from the project's root, where every tool is started. The
# multicycle paths and bounds below stand in this file alone. They relax
# only paths that run in shift, which sign-off's shift mode times at the
# tester's 40 ns period, longer than the four core periods given here.
source constraints/athwart_bf/clock_core.sdc
source constraints/athwart_bf/partitions.sdc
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

# Bound the scan controls to four core periods into the APB and TAP
# registers too, where the crossing bound of one core period would
# otherwise take over from the multicycle path
set_max_delay 34.04 -from [get_ports {scan_en scan_mode}]

# Check scan_en's hold into the pclk and tck registers at the launching
# edge, as shift does with the three clocks in phase. The four-cycle pair
# above would count the multiple in their periods.
set_multicycle_path -setup 1 -from [get_ports scan_en] -to [get_clocks {pclk tck}]
set_multicycle_path -hold 0 -from [get_ports scan_en] -to [get_clocks {pclk tck}]

# Drop that hold check into the falling-edge TDO registers. Here tck's
# falling edges come within 0.17 ns of clk's rising ones, so the check
# asked scan_en to reach them after tck's latency (-0.37 ns on build C1's
# global route), where shift captures 20 ns after the launch. The shift
# mode times that path as it is.
set_false_path -hold -from [get_ports scan_en] -to [get_cells {u_tap/tap_tdo*_DFF_N*}]

# Hold scan_en's branch into the TAP's falling-edge TDO registers to the
# half cycle that shift gives it. The tester may change scan_en 18 ns
# after the rising edge, 2 ns before those registers capture, so the
# branch gets 2 ns less 0.5 ns of margin on top of this mode's 3.83 ns
# input delay.
set_max_delay 5.33 -from [get_ports scan_en] -to [get_cells {u_tap/tap_tdo*_DFF_N*}]

# Time the chains' inputs at the shift rate. A chain may start on a pclk
# or tck register, which the crossing bound of one core period would
# otherwise hold to the at-speed clock.
set_max_delay 34.04 -from [get_ports {scan_in[*]}]

# Time the chains' outputs at the shift rate as well, for the same reason:
# the last register of a chain may be a partition's, far from the pins
set_multicycle_path -setup 4 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 3 -to [get_ports {scan_out[*]}]

# Time the chains into the partitions at the shift rate too. Only shift
# uses them, and the top's last register of a segment may stand far from
# its partition's pins.
set_multicycle_path -setup 4 -to [get_pins {u_part*/scan_in[*]}]
set_multicycle_path -hold 3 -to [get_pins {u_part*/scan_in[*]}]

# Time the raw resets at the shift rate as well. With scan_mode free both
# synchronizers' bypasses are live, and a reset through a bypass runs only
# under the tester's control while shifting.
set_max_delay 34.04 -from [get_ports {rst_n presetn}]
