# athwart_bf clock-domain crossings

# Bound each crossing between clk and the APB and test clocks to one core
# period, from launch to the first synchronizer stage or the held-data
# register, and drop its hold check. Every crossing is a two-flop
# synchronizer or data held stable while a synchronized flag moves, so
# the bound keeps the data's skew within one core cycle of the flag's.
# From clk, hold is dropped on paths from clk's registers and from the
# inputs timed against clk other than the chains' inputs and scan_en:
# these keep their hold checks into pclk and tck registers, since a chain
# may start on one and scan_en reaches every scan flip-flop, and shift
# times the three clocks as one. scan_in[0] into u_apb's acknowledge
# synchronizer missed hold by 0.58 ns at a tree stage on run record 08's
# placement, and scan_en into u_apb's read data by 0.58 ns on build C1's
# global route, where the flow's repair never saw the paths.
set clk_registers [concat [all_registers -clock [get_clocks clk]] \
  [get_ports {smp_* axis_tready scan_mode rst_n}]]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from $clk_registers -to [get_clocks pclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from $clk_registers -to [get_clocks tck]

# Bound the APB address and write data, which the clk side takes straight
# from the pins, to one pclk period from the pins' own launch. APB holds
# them from the setup phase until PREADY, at least two pclk cycles, and
# the clk side samples them only after the synchronized request, so the
# core-period bound above would count the 9 ns outside the block twice.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {apb_paddr[*] apb_pwdata[*] apb_pwrite}] -to [get_clocks clk]
