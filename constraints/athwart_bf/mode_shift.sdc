# athwart_bf scan shift mode

# Select the tester's reset control. scan_en stays free, as in the
# partition, so that its tree is timed at the shift period into every scan
# mux and clock gate. The TAP's falling-edge TDO registers take it at the
# half cycle, 2 ns after the 45% budget, which the flow gives that branch
# as its own bound.
set_case_analysis 1 [get_ports scan_mode]

# While scan_en is high every scan flip-flop takes SCD and samples no D
# (next state (SCE*SCD)+(SCE'*D) in the cell library); the scan-path proof
# holds the SCE pin of each of the top's scan flip-flops to scan_en. Drop
# the hold checks onto their D pins, which the core tree's 6.6 ns of
# latency against pclk's 1.2 ns turned into misses of up to 4.7 ns on
# paths that shift never captures. Setup keeps its bound, and paths from
# the ports keep their hold checks, as a clocked port must. The pattern
# also names the synthesized netlist's flip-flops, which scan replacement
# later turns into their scan twins.
set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*dfrbpq*"] -filter "lib_pin_name == D"]
