# Detailed placement

source flow/stages/common.tcl
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/stages/clear_macros.tcl

# Legalize
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
set violations [check_placement -verbose]
puts "placement violations $violations"
estimate_parasitics -placement
report_stage "detailed placement"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 3

save_stage
