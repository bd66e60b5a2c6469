# bf_part core reset

# Bound the raw reset to one core period and drop its hold check. rst_n
# is asynchronous to clk and reaches only the reset synchronizer, and the
# scan bypass behind it, whose release is synchronous.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
