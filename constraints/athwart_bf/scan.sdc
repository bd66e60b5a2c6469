# athwart_bf scan ports

# Scan controls at 45% of the mode's core clock period
set scan_outside [expr {0.45 * [get_property [get_clocks clk] period]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay -max $scan_outside {*}$core_reference $scan_controls
set_input_delay -min 0.0 {*}$core_reference $scan_controls

# Chains at 45% of the 40 ns shift period, in every mode
set shift_period 40.0
set chain_outside [expr {0.45 * $shift_period}]
set_input_delay -max $chain_outside {*}$core_reference [get_ports {scan_in[*]}]
set_input_delay -min 0.0 {*}$core_reference [get_ports {scan_in[*]}]
set_output_delay -max $chain_outside {*}$core_reference [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$core_reference [get_ports {scan_out[*]}]

# In the at-speed modes the tester still drives scan_in and strobes
# scan_out only at the shift period, so give the chain ports as many core
# cycles as fit in it (4 of 8.51 ns, 34.04 ns), never more. scan_in takes
# a bound of its own, which also replaces the one-period crossing bound
# where a chain starts on a pclk or tck flip-flop (-15.4 ns into
# u_apb/u_acknowledge_sync/stage1 under that bound). The hold checks stay
# on the launching edge. scripts/check_scan_paths.tcl proves on the final
# netlist that each scan_in reaches only scan inputs (SCD) of flip-flops
# whose SCE follows scan_en, a partition's scan input or a lockup latch,
# and that each scan_out is driven only by a chain end that loads nothing
# else.
set core_period [get_property [get_clocks clk] period]
if {$core_period < $shift_period} {
  set shift_cycles [expr {int($shift_period / $core_period)}]
  set_max_delay [expr {$shift_cycles * $core_period}] -from [get_ports {scan_in[*]}]
  set_multicycle_path -setup $shift_cycles -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -to [get_ports {scan_out[*]}]
}
