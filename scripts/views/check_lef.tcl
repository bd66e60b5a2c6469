# Abstract LEF against the routed top

# Run from the project's root in openroad:
#   CHECK_LEF=build/handoff/athwart_bf/athwart_bf.lef openroad -exit -no_init scripts/views/check_lef.tcl
# CHECK_LEF may name several files, each judged on its own. CHECK_DATABASE
# defaults to the hand-off's source, HANDOFF_TOP_SOURCE/6_final.odb.
source flow/stages/handoff_common.tcl
source scripts/views/lef.tcl

set views $::env(CHECK_LEF)
set database [setting CHECK_DATABASE $top_source/6_final.odb]

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc where {box width height} {
  set edge [edges $box $width $height]
  if {![llength $edge]} {
    return "off the edges"
  }
  return "on the [join $edge /] edge"
}

proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > $::lef_tolerance} {
      return 0
    }
  }
  return 1
}

# Whether the boxes together cover a rectangle, on a grid of their edges
proc covers {boxes target} {
  lassign $target tx1 ty1 tx2 ty2
  set xs [list $tx1 $tx2]
  set ys [list $ty1 $ty2]
  set inside {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $tx1 || $x1 >= $tx2 || $y2 <= $ty1 || $y1 >= $ty2} {
      continue
    }
    lappend inside $box
    lappend xs [expr {max($x1, $tx1)}] [expr {min($x2, $tx2)}]
    lappend ys [expr {max($y1, $ty1)}] [expr {min($y2, $ty2)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set hit 0
      foreach box $inside {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

# Ports, die and keep-out of the routed database
puts "reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set die_x [expr {[$die xMin] / $dbu}]
set die_y [expr {[$die yMin] / $dbu}]
set ports {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu - $die_x}] [expr {[$box yMin] / $dbu - $die_y}] \
        [expr {[$box xMax] / $dbu - $die_x}] [expr {[$box yMax] / $dbu - $die_y}]]
    }
  }
  dict set ports [$term getName] [list [$term getSigType] [$term getIoType] $shapes]
}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
puts [format "die %.3f x %.3f um, %d ports, fuse keep-out (%.3f %.3f) to (%.3f %.3f) on %s" \
  $die_width $die_height [dict size $ports] {*}$fuse_keepout [join $keepout_layers {, }]]

set verdicts 0
foreach view $views {
  puts "== $view"
  set failures 0
  if {![file exists $view] || [catch {read_lef $view} macros]} {
    puts "FAIL lef $view: [expr {[file exists $view] ? $macros : "missing"}]"
    incr verdicts
    continue
  }
  if {![dict exists $macros $design]} {
    puts "FAIL lef $view: no macro $design"
    incr verdicts
    continue
  }
  set macro [dict get $macros $design]

  # Size
  lassign [dict get $macro size] width height
  if {$width eq "" || ![same_box [list $width $height] [list $die_width $die_height]]} {
    fail "size $width x $height, the die $die_width x $die_height"
  }

  # Every port of the database, on its edge and layer, with its box
  set lef_pins [dict get $macro pins]
  set counts {}
  dict for {name port} $ports {
    lassign $port type direction shapes
    set supply [expr {$type in {POWER GROUND}}]
    if {![dict exists $lef_pins $name]} {
      fail "$name: no pin in the LEF"
      continue
    }
    set lef_pin [dict get $lef_pins $name]
    set use [dict get $lef_pin use]
    if {$supply ? $use ne $type : $use ni {SIGNAL CLOCK}} {
      fail "$name: USE $use, the database's $type"
    }
    if {[dict get $lef_pin direction] ne $direction} {
      fail "$name: DIRECTION [dict get $lef_pin direction], the database's $direction"
    }
    set lef_shapes [dict get $lef_pin shapes]
    if {[llength $lef_shapes] != [llength $shapes]} {
      fail "$name: [llength $lef_shapes] shapes in the LEF, [llength $shapes] in the database"
    }
    foreach shape $shapes {
      set layer [lindex $shape 0]
      set box [lrange $shape 1 end]
      set match [lsearch -inline -all -index 0 $lef_shapes $layer]
      set found 0
      foreach other $match {
        if {[same_box $box [lrange $other 1 end]]} {
          set found 1
        }
      }
      set edge [edges $box $die_width $die_height]
      if {!$found} {
        set near [lindex [concat $match $lef_shapes] 0]
        fail "$name: $layer $box [where $box $die_width $die_height] in the database; in the LEF [lindex $near 0] [lrange $near 1 end] [where [lrange $near 1 end] $width $height]"
        continue
      }
      if {!$supply && [llength $edge] != 1} {
        fail "$name: $layer $box touches [expr {[llength $edge] ? [join $edge { and }] : "no"}] edge"
        continue
      }
      dict incr counts "[expr {$supply ? "$name taps" : "signal pins on the [join $edge /] edge"}] on $layer"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} {
      fail "$name: a LEF pin that the database lacks"
    }
  }

  # The keep-out, obstructed on every layer below TopMetal2
  set covered {}
  foreach layer $keepout_layers {
    set boxes [lmap shape [dict get $macro obstructions] {
      expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 end] : [continue]}
    }]
    if {[covers $boxes $fuse_keepout]} {
      lappend covered $layer
    } else {
      fail "fuse keep-out not obstructed on $layer"
    }
  }

  dict for {group count} $counts {
    puts "  $count $group"
  }
  if {$failures} {
    puts "FAIL lef $view: $failures failures"
    incr verdicts
    continue
  }
  puts [format "PASS lef %s: %d ports on their edges and layers within %.3f um, size %.3f x %.3f, keep-out obstructed on %s" \
    $view [dict size $ports] $lef_tolerance $width $height [join $covered {, }]]
}
if {$verdicts} {
  exit 1
}
