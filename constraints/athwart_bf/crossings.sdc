# athwart_bf clock-domain crossings

# Bound each crossing between clk and the APB and test clocks to one core
# period, from launch to the first synchronizer stage or the held-data
# register, and drop its hold check. Every crossing is a two-flop
# synchronizer or data held stable while a synchronized flag moves, so
# the bound keeps the data's skew within one core cycle of the flag's.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Bound the APB address and write data, which the clk side takes straight
# from the pins, to one pclk period from the pins' own launch. APB holds
# them from the setup phase until PREADY, at least two pclk cycles, and
# the clk side samples them only after the synchronized request, so the
# core-period bound above would count the 9 ns outside the block twice.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {apb_paddr[*] apb_pwdata[*] apb_pwrite}] -to [get_clocks clk]
