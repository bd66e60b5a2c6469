# Hand-off parasitics

# Extract the routed top as flow/stages/extract.tcl does, once, and write
# the nominal SPEF for the typical corner. The kit's rules are nominal
# only, so the slow and fast corners scale every extracted capacitance,
# ground and coupling, by 1.12 and 0.88, the spread of the kit's other
# rule sets, and keep the nominal resistance, as sign-off's corners do.
source flow/stages/handoff_common.tcl
read_db $top_source/6_final.odb
file mkdir $output

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/${design}_typ.spef
puts "wrote $output/${design}_typ.spef"

# Scale to each corner. The factors apply to the extracted values, not
# to the last adjusted ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $output/${design}_slow.spef
puts "wrote $output/${design}_slow.spef, capacitance x 1.12"

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $output/${design}_fast.spef
puts "wrote $output/${design}_fast.spef, capacitance x 0.88"
