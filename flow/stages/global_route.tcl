# Global route

source flow/stages/common.tcl
open_stage

# Layers and the capacity held back on each
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and keep the congestion report and guides beside the database.
# Finish with overflow too, so that its places can be read and measured.
set stem [file rootname $::env(STAGE_OUTPUT)]
file delete ${stem}_congestion.rpt
if {[file exists flow/$level/before_route.tcl]} {
  source flow/$level/before_route.tcl
}
pin_access
set route_flags [expr {[info exists route_cugr] && $route_cugr ? "-use_cugr" : ""}]
global_route -congestion_report_file ${stem}_congestion.rpt -allow_congestion -verbose {*}$route_flags
write_guides ${stem}.guides

# Read the guides back as boxes per net
set guides {}
set channel [open ${stem}.guides]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $line] == 5} {
    lappend guides [list $net {*}$line]
  }
}
close $channel

# Count the nets that cross each cut line of a window, per layer, against
# the layer's tracks in it. A cut runs across the window where no other
# path is free, such as beside an SRAM row.
proc report_crossings {title x1 y1 x2 y2 direction cuts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "== $title"
  foreach cut $cuts {
    set crossing {}
    foreach guide $::guides {
      lassign $guide net gx1 gy1 gx2 gy2 layer
      set gx1 [expr {$gx1 / double($dbu)}]
      set gy1 [expr {$gy1 / double($dbu)}]
      set gx2 [expr {$gx2 / double($dbu)}]
      set gy2 [expr {$gy2 / double($dbu)}]
      if {$direction eq "vertical" && $gy1 < $cut && $gy2 > $cut && $gx2 > $x1 && $gx1 < $x2} {
        dict set crossing $layer $net 1
      } elseif {$direction eq "horizontal" && $gx1 < $cut && $gx2 > $cut && $gy2 > $y1 && $gy1 < $y2} {
        dict set crossing $layer $net 1
      }
    }
    set span [expr {$direction eq "vertical" ? $x2 - $x1 : $y2 - $y1}]
    foreach layer [lsort [dict keys $crossing]] {
      set nets [dict size [dict get $crossing $layer]]
      set pitch [expr {$direction eq "vertical" ? 0.48 : 0.42}]
      set tracks [expr {int($span / $pitch)}]
      puts [format "  cut at %.1f um, %s: %d nets on %d tracks, %.0f%%" $cut $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
  }
}
source flow/$level/congestion.tcl

# Count the overflowing global-route cells that a report lists
proc count_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts "overflowing cells: $overflow"
  return $overflow
}
count_overflow ${stem}_congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Repair setup with the routes' parasitics where the settings ask for it.
# Hold waits for the extracted layout: here it took minutes a buffer and
# still left misses.
set_dont_use $dont_use_cells
set_placement_padding -global -left 0 -right 0
if {![info exists route_repair] || $route_repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental -allow_congestion
}

# Protect long nets with diodes, which the antenna repair legalizes,
# where the settings ask for it
if {![info exists route_antennas] || $route_antennas} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only
}
set violations [check_placement -verbose]
puts "placement violations $violations"

# Route everything again after repair or diodes, since the incremental
# routes after repair left overflow by the pin field. With the stock 50
# congestion iterations a clock trunk still crossed an SRAM; 150 cleared
# it. Where neither ran, the first route stands.
set overflow_allowed [expr {[info exists route_overflow_allowed] ? $route_overflow_allowed : 0}]
set changed [expr {![info exists route_repair] || $route_repair || ![info exists route_antennas] || $route_antennas}]
set final_report ${stem}_congestion.rpt
if {$changed} {
  set final_report ${stem}_congestion_final.rpt
  file delete $final_report
  global_route -congestion_report_file $final_report -allow_congestion \
    -congestion_iterations 150 -verbose {*}$route_flags
}
if {[count_overflow $final_report] > $overflow_allowed} {
  write_db ${stem}_overflow.odb
  error "global route overflows after repair, see ${stem}_overflow.odb"
}
check_antennas
write_guides ${stem}.guides
estimate_parasitics -global_routing
report_stage "global route after repair"

# Fill the rows with plain fillers: decap cells break Metal1 spacing
filler_placement $filler_cells

save_stage
