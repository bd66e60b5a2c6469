# athwart_bf clocks in scan shift

# The tester drives all three clocks from one 25 MHz source, in phase, so
# they are timed as one group and hold is checked across every tree
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name pclk -period 40.0 -waveform {0 20} [get_ports pclk]
create_clock -name tck -period 40.0 -waveform {0 20} [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
