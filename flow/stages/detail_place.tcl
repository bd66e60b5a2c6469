# Detailed placement

source flow/stages/common.tcl
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair places new buffers along a net's route, which may lie over an
# SRAM, and the legalizer then moves them to whichever side is nearest,
# so that the net crosses the SRAM where no track is free. Move each such
# cell to the edge of the SRAM's halo that faces the pins it connects.
proc connection_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [[$other getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set halo [expr {round($macro_halo * $dbu) + $dbu}]
set moved 0
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set centroid [connection_centroid $inst]
    if {$centroid eq ""} {
      set centroid [list $x $y]
    }
    lassign $centroid target_x target_y
    set target_x [expr {min(max($target_x, $x1), $x2)}]
    set target_y [expr {min(max($target_y, $y1), $y2)}]
    set distances [list [expr {$target_x - $x1}] [expr {$x2 - $target_x}] [expr {$target_y - $y1}] [expr {$y2 - $target_y}]]
    set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    set master [$inst getMaster]
    switch $side {
      0 { set target_x [expr {$x1 - [$master getWidth]}] }
      1 { set target_x $x2 }
      2 { set target_y [expr {$y1 - [$master getHeight]}] }
      3 { set target_y $y2 }
    }
    $inst setLocation [expr {round($target_x)}] [expr {round($target_y)}]
    incr moved
  }
}
puts "moved $moved cells off the SRAMs toward their connections"

# Legalize
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
puts "placement violations $violations"
estimate_parasitics -placement
report_stage "detailed placement"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 3

save_stage
