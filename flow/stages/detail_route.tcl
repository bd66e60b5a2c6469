# Detailed route

source flow/stages/common.tcl
open_stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set stem [file rootname $::env(STAGE_OUTPUT)]

# Route, then protect what the antenna check still finds and route again.
# The diodes need the fillers out of the rows while they are placed.
detailed_route -output_drc ${stem}_drc.rpt -output_maze ${stem}_maze.log \
  -drc_report_iter_step 10 -verbose 1
write_db ${stem}_first.odb
for {set round 1} {$round <= 2} {incr round} {
  set antenna_nets [check_antennas]
  puts "antenna round $round: $antenna_nets nets"
  if {$antenna_nets == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $filler_cells
  detailed_route -output_drc ${stem}_drc.rpt -output_maze ${stem}_maze.log -verbose 1
}
check_antennas -report_file ${stem}_antennas.rpt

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
