# athwart_bf resets

# Bound the raw core and APB resets to one core period and drop their
# hold checks. Both are asynchronous and reach only reset synchronizers,
# and the scan bypass behind them, whose release is synchronous.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
