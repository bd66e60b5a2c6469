# Repair after placement

source flow/stages/common.tcl
open_stage
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer the ports, so that the boundary sees one known cell
buffer_ports -inputs -outputs

# Split the tie cells' fanout
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Repair slew, capacitance and fanout, then setup and hold at both corners
repair_design -verbose {*}[expr {[info exists design_repair_args] ? $design_repair_args : {}}]
report_stage "after design repair"
strengthen_reset_trees
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage "after timing repair"

save_stage
