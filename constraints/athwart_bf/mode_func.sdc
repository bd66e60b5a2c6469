# athwart_bf functional mode

# Hold scan off. The BIST and TAP data-register selects are registers, so
# this file also serves the mbist and tap modes, which then time both
# inputs of every select mux at speed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drop the paths into the partitions' scan inputs. scan_en is 0, so no
# partition register takes its scan input, but the partition's timing
# view keeps the arc, which case analysis at the top cannot reach.
# scripts/check_scan_paths.tcl proves on both final netlists that these
# inputs reach only scan inputs of flip-flops whose scan enable follows
# scan_en.
set_false_path -to [get_pins {u_part*/scan_in[*]}]
