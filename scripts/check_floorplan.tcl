# Floorplan and scan check

# Run from the project's root:
#   LEVEL=bf_part CHECK_DATABASE=build/bf_part/3_4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_SETTINGS, if set, is sourced after the level's settings.

set level $::env(LEVEL)
source flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
# The top's stitching puts a latch open while its clock is low
# (lockup_cell) before a rising-edge register and one open while it is
# high before a falling-edge register
set lockup_cells [expr {[info exists lockup_cell] ? [list $lockup_cell sg13g2_dlhrq_1] : {}}]
puts "checking $::env(CHECK_DATABASE) against flow/$level/settings.tcl"
read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Follow a net through buffers and delay cells to the scan pins it reaches
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match $::scan_flop_family $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master in $::lockup_cells && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $term]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input and return its flip-flop count
proc trace_chain {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set flops 0
  set blocks 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain from $name branches or breaks after $flops flip-flops at net [$net getName]: [lmap load $loads {list [lindex $load 0] [[lindex $load 1] getName]}]"
      return -1
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port {
        puts "     chain $name ends at [$object getName] after $flops flip-flops and $blocks partition segments"
        if {$::level eq "athwart_bf" && $blocks != 1} {
          fail "chain from $name passes $blocks partition segments, the plan gives one"
        }
        return $flops
      }
      flop {
        incr flops
        set net [[$object findITerm Q] getNet]
      }
      lockup {
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst [$object getInst]
        set index [string map {scan_in scan_out} [[$object getMTerm] getName]]
        incr blocks
        set net [[$inst findITerm $index] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain from $name stops at an unconnected output after $flops flip-flops"
      return -1
    }
  }
}

puts "== routing layers"
set expected_top [dict get {bf_part Metal5 athwart_bf TopMetal1} $level]
if {$max_routing_layer eq $expected_top && $min_routing_layer eq "Metal2" && [lindex $signal_layers 0] eq "Metal1" && [lindex $signal_layers end] eq $expected_top} {
  pass "signals route on $min_routing_layer to $max_routing_layer, cells' pins on Metal1"
} else {
  fail "routing layers $min_routing_layer to $max_routing_layer (signal layers $signal_layers), the plan gives Metal1 to $expected_top"
}
set top_number [[[ord::get_db_tech] findLayer $expected_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName], above $expected_top"
      }
    }
  }
}

puts "== outline and utilization"
set core_box [box_um $core]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {$core_width * $core_height}]
set plan_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set signoff_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "     core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]
puts [format "     utilization %.1f%% of the core less macros (the plan's figure), %.1f%% with macros (signoff's)" \
  [expr {100 * $plan_utilization}] [expr {100 * $signoff_utilization}]]
if {$level eq "bf_part"} {
  set aspect [expr {$core_height / $core_width}]
  if {abs($aspect - $aspect_target) <= 0.1} {
    pass [format "aspect %.3f, north-south long side" $aspect]
  } else {
    fail [format "aspect %.3f, the plan gives %.1f +- 0.1" $aspect $aspect_target]
  }
  if {$plan_utilization <= $utilization_target + 0.02} {
    pass [format "utilization %.1f%% within the plan's %.0f%%" [expr {100 * $plan_utilization}] [expr {100 * $utilization_target}]]
  } else {
    fail [format "utilization %.1f%% over the plan's %.0f%%" [expr {100 * $plan_utilization}] [expr {100 * $utilization_target}]]
  }
} else {
  lassign [box_um $die] die_x1 die_y1 die_x2 die_y2
  if {abs($die_x2 - $die_x1 - $die_width) <= 0.01 && abs($die_y2 - $die_y1 - $die_height) <= 0.01} {
    pass [format "die %.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
  } else {
    fail [format "die %.2f x %.2f um, the settings give %.2f x %.2f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $die_width $die_height]
  }
}

puts "== macros"
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_um $box] [box_um [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {$level eq "bf_part"} {
  set previous_top $core_y1
  foreach row $sram_rows {
    lassign $row pattern orientation
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      fail "SRAM $pattern matches [llength $found] instances"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], the plan gives $orientation"
    } elseif {$y1 < $previous_top} {
      fail "[$inst getName] is out of the south-to-north order"
    } else {
      pass [format "%s %s at y %.2f" [$inst getName] $orientation $y1]
    }
    set previous_top $y2
  }
  set column [tcl::mathfunc::min {*}[lmap inst $macros {expr {[um [[$inst getBBox] xMin]] - $core_x1}}]]
  if {$column >= $west_column_width - 10.0 && $column <= $west_column_width + 30.0} {
    pass [format "west column %.2f um wide" $column]
  } else {
    fail [format "west column %.2f um wide, the plan gives about %.0f" $column $west_column_width]
  }
} else {
  set partitions [lsort [lmap inst $macros {expr {[[$inst getMaster] getName] eq $partition ? [$inst getName] : [continue]}}]]
  set previous_x2 ""
  foreach name $partitions {
    set inst [$block findInst $name]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] ne "R0"} {
      fail "$name is [$inst getOrient], the plan gives R0"
    }
    if {abs($y1 - $core_y1 - $south_strip) > 0.005} {
      fail [format "%s stands %.2f um above the core's south edge, the TAP strip is %.2f" $name [expr {$y1 - $core_y1}] $south_strip]
    }
    if {$previous_x2 ne "" && $x1 - $previous_x2 > $channel_limit + 0.005} {
      fail [format "channel west of %s is %.2f um, over %.0f" $name [expr {$x1 - $previous_x2}] $channel_limit]
    }
    set previous_x2 $x2
  }
  if {[llength $partitions] == 4} {
    pass "four partitions in R0 along the south edge, channels within $channel_limit um"
  } else {
    fail "[llength $partitions] partitions, the plan gives four"
  }
  set band_y1 [expr {[um [$die yMax]] - $band_height}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition && [um [[$inst getBBox] yMin]] < $band_y1 - 1.0} {
      fail "SRAM [$inst getName] lies below the north band"
    }
  }
}

puts "== keep-outs"
if {$level eq "bf_part"} {
  set halos [lmap inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    list [expr {$x1 - $macro_halo + 0.01}] [expr {$y1 - $macro_halo + 0.01}] [expr {$x2 + $macro_halo - 0.01}] [expr {$y2 + $macro_halo - 0.01}]
  }]
  set intruders 0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach halo $halos {
      if {[overlaps [list $x $y $x $y] $halo]} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] lies in an SRAM halo"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "SRAM halos of $macro_halo um hold no cell"
  }
} else {
  set intruders 0
  foreach inst [concat $cells $macros] {
    if {[overlaps [box_um [$inst getBBox]] $fuse_keepout]} {
      incr intruders
      fail "[$inst getName] lies in the fuse keep-out"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    lassign $fuse_keepout kx1 ky1 kx2 ky2
    if {$x1 <= $kx1 + 0.5 && $y1 <= $ky1 + 0.5 && $x2 >= $kx2 - 0.5 && $y2 >= $ky2 - 0.5} {
      set covered 1
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] x1 y1 x2 y2
    lassign $fuse_keepout kx1 ky1 kx2 ky2
    if {$x1 <= $kx1 + 0.5 && $y1 <= $ky1 + 0.5 && $x2 >= $kx2 - 0.5 && $y2 >= $ky2 - 0.5} {
      lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the fuse keep-out"
  }
  if {[llength $missing]} {
    fail "no routing blockage covers the fuse keep-out on $missing"
  }
  lassign $fuse_keepout kx1 ky1 kx2 ky2
  set partition_top 0.0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition} {
      set partition_top [expr {max($partition_top, [um [[$inst getBBox] yMax]])}]
    }
  }
  if {$ky1 - $partition_top < $fuse_clearance} {
    fail [format "fuse keep-out stands %.1f um above the partitions, under %.0f" [expr {$ky1 - $partition_top}] $fuse_clearance]
  }
  if {$intruders == 0 && $covered && ![llength $missing]} {
    pass [format "fuse keep-out (%.0f, %.0f) to (%.0f, %.0f) is blocked and empty" {*}$fuse_keepout]
  }
}

puts "== pins"
proc pin_side {bterm} {
  lassign [box_um $::die] x1 y1 x2 y2
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return unplaced
  }
  lassign [box_um [[lindex $pins 0] getBBox]] px1 py1 px2 py2
  if {abs($py2 - $y2) < 0.01} {
    return [list north [expr {$px1 - $x1}]]
  } elseif {abs($py1 - $y1) < 0.01} {
    return [list south [expr {$px1 - $x1}]]
  } elseif {abs($px1 - $x1) < 0.01} {
    return [list west [expr {$py1 - $y1}]]
  } elseif {abs($px2 - $x2) < 0.01} {
    return [list east [expr {$py1 - $y1}]]
  }
  return inside
}
set misplaced 0
if {$level eq "bf_part"} {
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_side $bterm] side offset
    if {$side ne "north" || $offset > 150.0} {
      incr misplaced
      fail "pin [$bterm getName] is at $side $offset, outside the north-west field"
    } else {
      lappend pin_x $offset
    }
  }
  if {!$misplaced} {
    pass [format "every pin on the north edge within %.1f um of the west corner" [tcl::mathfunc::max {*}$pin_x]]
  }

  # Place each copy as the top does and keep its pins west of the fuse keep-out
  set top [interp create]
  $top eval [list array set ::env [array get ::env]]
  $top eval {source flow/athwart_bf/settings.tcl}
  set keepout_x [lindex [$top eval {set fuse_keepout}] 0]
  set under 0
  foreach {name origin} [$top eval {set partition_origins}] {
    foreach offset $pin_x {
      if {[lindex $origin 0] + $offset >= $keepout_x} {
        incr under
      }
    }
  }
  interp delete $top
  if {$under} {
    fail "$under partition pins lie under the top's fuse keep-out"
  } else {
    pass "no partition pin under the fuse keep-out (from x [format %.0f $keepout_x] at the top)"
  }
} else {
  set sides {
    {smp_* west}
    {axis_* east}
    {apb_* south} {pclk south} {presetn south} {irq south}
    {tap_* south} {tck south} {trst_n south}
    {scan_* south} {clk south} {rst_n south}
  }
  lassign [box_um $die] die_x1 die_y1 die_x2 die_y2
  lassign $fuse_keepout kx1 ky1 kx2 ky2
  set band_y1 [expr {$die_y2 - $band_height}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach rule $sides {
      if {[string match [lindex $rule 0] $name]} {
        set expected [lindex $rule 1]
        break
      }
    }
    lassign [pin_side $bterm] side offset
    if {$side ne $expected} {
      incr misplaced
      fail "pin $name is on the $side edge, the plan gives $expected"
    } elseif {$side eq "west" && $offset < $band_y1 - $die_y1} {
      incr misplaced
      fail "pin $name lies below the north band"
    } elseif {$side eq "east" && $offset > $ky1 - $die_y1} {
      incr misplaced
      fail "pin $name lies beside the fuse keep-out"
    }
  }
  if {!$misplaced} {
    pass "samples west in the band, AXI east below the keep-out, APB, TAP, scan and clocks south"
  }
  set under 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
        set box [[$term getMTerm] getBBox]
        lassign [$inst getOrigin] origin_x origin_y
        if {[um [expr {$origin_x + [$box xMin]}]] >= $kx1} {
          incr under
        }
      }
    }
  }
  if {$under} {
    fail "$under partition pins lie under the fuse keep-out"
  } else {
    pass "no partition pin under the fuse keep-out"
  }
}

puts "== scan"
set plain 0
set scan_flops 0
set lockups 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match $scan_flop_family $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|sdf)} $master]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] is a $master, not a scan flip-flop of $scan_flop_family"
    }
  } elseif {$master in $lockup_cells} {
    incr lockups
  }
}
if {$scan_flops > 0 && $plain == 0} {
  pass "every one of $scan_flops flip-flops is a scan flip-flop"
} else {
  fail "$scan_flops scan and $plain plain flip-flops"
}
set gates [lmap inst $cells {expr {[[$inst getMaster] getName] eq $clock_gate_cell ? $inst : [continue]}}]
set free 0
foreach gate $gates {
  set enable [[$gate findITerm SCE] getNet]
  if {$enable eq "NULL" || [$enable getSigType] in {POWER GROUND} || [string match *tie* [$enable getName]]} {
    incr free
  }
}
if {[llength $gates] && !$free} {
  pass "[llength $gates] clock gates $clock_gate_cell with their test enable driven"
} else {
  fail "[llength $gates] clock gates $clock_gate_cell, $free with no test enable"
}
# At the top a chain's length is its top segment's; the partition's own
# check holds its four segments equal
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend lengths [trace_chain "scan_in\[$index\]"]
}
if {-1 ni $lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest >= 0.97 * $longest} {
    pass "$scan_chains chains of $shortest to $longest flip-flops, $lockups lockup latches"
  } else {
    fail "chains of $shortest to $longest flip-flops differ by over 3%"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
