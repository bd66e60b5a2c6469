# Cells off macros and channels

# Repair places new buffers along a net's route, which may lie over an
# SRAM, and the legalizer then moves them to whichever side is nearest,
# so that the net crosses the SRAM where no track is free. Move each such
# cell to the edge of the SRAM's halo that faces the pins it connects, or
# to the side that the settings name for a macro. Buffers and inverters
# serve a net that passes by, often a clock trunk in a channel, and go
# to the nearest side whatever the settings say. At the top, registers
# that global placement leaves in a channel between partitions move out
# too, since a scan flip-flop is wider than the channel's rows.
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

# Bring cells that lie outside the core, as the tree builder leaves some
# buffers beyond an SRAM at the die's edge, to the middle of their
# connections
set core [$block getCoreArea]
set brought 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
    continue
  }
  set centroid [connection_centroid $inst]
  if {$centroid eq ""} {
    set centroid [list [$core xCenter] [$core yCenter]]
  }
  lassign $centroid target_x target_y
  set target_x [expr {min(max($target_x, [$core xMin]), [$core xMax] - [$box getDX])}]
  set target_y [expr {min(max($target_y, [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation [expr {round($target_x)}] [expr {round($target_y)}]
  incr brought
}
puts "brought $brought cells into the core"

# Zones to clear: each macro, and each soft blockage, from which only
# logic and registers move while repair buffers may stay. The legalizer
# clears the halos itself.
set zones {}
foreach macro [$block getInsts] {
  if {[$macro isBlock]} {
    set box [$macro getBBox]
    set side [expr {[dict exists $escape_sides [[$macro getMaster] getName]] ? [dict get $escape_sides [[$macro getMaster] getName]] : "nearest"}]
    lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side all]
  }
}
if {[dict exists $escape_sides channel]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $escape_sides channel] logic]
    }
  }
}

set moved 0
foreach zone $zones {
  lassign $zone x1 y1 x2 y2 side which
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set master [$inst getMaster]
    set buffer [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
    if {$which eq "logic" && $buffer} {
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
    if {$side eq "nearest" || $buffer} {
      set distances [list [expr {$target_x - $x1}] [expr {$x2 - $target_x}] [expr {$target_y - $y1}] [expr {$y2 - $target_y}]]
      set side_index [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    } else {
      set side_index [lsearch {west east south north} $side]
    }
    set margin [expr {round($macro_halo * $dbu)}]
    switch $side_index {
      0 { set target_x [expr {$x1 - $margin - [$master getWidth]}] }
      1 { set target_x [expr {$x2 + $margin}] }
      2 { set target_y [expr {$y1 - $margin - [$master getHeight]}] }
      3 { set target_y [expr {$y2 + $margin}] }
    }
    $inst setLocation [expr {round($target_x)}] [expr {round($target_y)}]
    incr moved
  }
}
puts "moved $moved cells off macros and out of channels"

