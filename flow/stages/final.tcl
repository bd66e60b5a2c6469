# Final views

source flow/stages/common.tcl
open_stage
set stem [file rootname $::env(STAGE_OUTPUT)]

# Write the database and the DEF before extraction, which drops the
# router's patches
global_connect
write_db $::env(STAGE_OUTPUT)
write_def ${stem}.def
write_verilog ${stem}.v -remove_cells $filler_cells
puts "wrote $::env(STAGE_OUTPUT), ${stem}.def and ${stem}.v"

# Extract at each corner's rules and time the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${stem}.spef
read_spef ${stem}.spef
set_propagated_clock [all_clocks]
report_stage "final, extracted"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 3
report_clock_skew
