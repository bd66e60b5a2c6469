# Detailed route

source flow/stages/common.tcl
open_stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set stem [file rootname $::env(STAGE_OUTPUT)]

# Route, then protect what the antenna check still finds
source flow/stages/antenna_rounds.tcl
detailed_route -output_drc ${stem}_drc.rpt -output_maze ${stem}_maze.log \
  -drc_report_iter_step 10 -verbose 1
write_db ${stem}_first.odb
set rounds [expr {[info exists droute_antenna_rounds] ? $droute_antenna_rounds : 2}]
repair_routed_antennas $stem $rounds

# Report the router's own markers
set markers 0
if {[file exists ${stem}_drc.rpt]} {
  set channel [open ${stem}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "router markers: $markers"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage "detailed route"

save_stage
