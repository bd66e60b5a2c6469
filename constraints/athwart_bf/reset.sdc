# athwart_bf resets

# Bound each raw reset to one period of its own clock and drop its hold
# check. Both are asynchronous and reach only their reset synchronizers,
# and the scan bypass behind them, whose release is synchronous.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
