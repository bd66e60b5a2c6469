# Parasitic extraction

# Extract a routed database in a session of its own, since extraction
# drops the router's patches from the wires that it reads
source flow/stages/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT)"
