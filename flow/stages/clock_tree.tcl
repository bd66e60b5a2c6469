# Clock tree

source flow/stages/common.tcl
open_stage
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the trees within Liberty's fanout limit of 8, which binds clock
# nets too: leaf clusters of at most 8 sinks, and root buffers at most
# 100 um apart
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "clock tree"
report_clock_latency -include_internal_latency

# Buffer long tree wires where the settings ask for it. In the partition
# the tree joined branch points in the compressed channel to leaves in the
# raw channel, across two SRAMs, by wires of up to 1,070 um, and 7
# registers on them had a clock slew of 319 ps (run record 07).
if {[info exists clock_wire_limit]} {
  repair_clock_nets -max_wire_length $clock_wire_limit
  estimate_parasitics -placement
}

# Place the tree's buffers before timing is repaired against them. The
# tree builder puts some over macros, which the legalizer cannot clear.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/stages/clear_macros.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $legalize_displacement

# Delay the trees of the clocks that shift times with clk, and the
# partitions' clock pins, where the settings name them. This follows the
# legalization, which moved the top's tree buffers off the macros and
# delayed its registers by about 0.47 ns at the slow corner; the chains'
# buffers are legalized in their turn.
if {[info exists balanced_clocks]} {
  source flow/stages/balance_clocks.tcl
  source flow/stages/clear_macros.tcl
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
  report_clock_latency -include_internal_latency
}

# Read the constraints again with the tree built, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair slew again behind the hold buffers
repair_design
source flow/stages/clear_macros.tcl
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
set violations [check_placement -verbose]
puts "placement violations $violations"
estimate_parasitics -placement
report_stage "after clock tree repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 3

save_stage
