# Parasitic extraction

# Extract a routed database in a session of its own, since extraction
# drops the router's patches from the wires that it reads
source flow/stages/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Scale wire capacitance where the caller asks, as sign-off's max RC
# corner scales the kit's nominal rules by 1.12
if {[info exists ::env(EXTRACT_CAP_FACTOR)]} {
  adjust_rc -cc_factor $::env(EXTRACT_CAP_FACTOR) -gndc_factor $::env(EXTRACT_CAP_FACTOR)
}
write_spef $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT)"
