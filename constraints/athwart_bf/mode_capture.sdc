# athwart_bf scan capture mode

# Capture at speed with the resets held off. The tester changes rst_n and
# presetn only while shifting, through the synchronizers' scan bypass, so
# no reset edge is launched in a capture cycle.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drop the paths into the partitions' scan inputs. scan_en is 0, so no
# partition register takes its scan input, but the partition's timing
# view keeps the arc, which case analysis at the top cannot reach.
# scripts/check_scan_paths.tcl proves on both final netlists that these
# inputs reach only scan inputs of flip-flops whose scan enable follows
# scan_en.
set_false_path -to [get_pins {u_part*/scan_in[*]}]
