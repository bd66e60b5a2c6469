# Reroute after edits on a routed layout

# Note every cell's place and master, so that edited cells can be found
proc note_layout {} {
  set ::noted_places {}
  set ::noted_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::noted_places [$inst getName] [$inst getLocation]
    dict set ::noted_masters [$inst getName] [[$inst getMaster] getName]
  }
}

proc edited {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::noted_masters $name] || [dict get $::noted_masters $name] ne [[$inst getMaster] getName]
    || [dict get $::noted_places $name] ne [$inst getLocation]}]
}

# Legalize the new and resized cells around the others, which are locked
# meanwhile. Unlocked, legalization moved cells to make room for 617 hold
# buffers, and the reroute of 6,152 nets cost the partition 1.8 ns of
# setup.
proc legalize_edited {} {
  # Move new cells that repair put over an SRAM or outside the core to the
  # nearest free side first, as the placement stages do
  uplevel #0 {
    if {![info exists dbu]} {
      set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    source flow/stages/clear_macros.tcl
  }

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![edited $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "locked [llength $locked] cells for legalization"
  set failed [catch {detailed_placement -max_displacement $::legalize_displacement} message]

  # Where the new cells found no room, let them go four times as far, then
  # free every cell. In the partition's timing ECO 79 hold buffers of build
  # B1 (run record 15) and 5 of build C1 (run record 16) found no site
  # (DPL-0036); freed, 13 port registers of B1 found none. The cells that
  # this moves count as edited and are rerouted with the rest.
  set wider [lmap limit $::legalize_displacement {expr {4 * $limit}}]
  if {$failed} {
    puts "legalization with [llength $locked] cells locked failed ($message); again within $wider um"
    set failed [catch {detailed_placement -max_displacement $wider} message]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "legalization within $wider um failed ($message); again with every cell free"
    detailed_placement -max_displacement $wider
  }
}

# Unroute every net on a cell that was added, resized or moved, and route
# them again
proc reroute_edited {stem} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![edited $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "rerouting [dict size $touched] nets"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc ${stem}_drc.rpt -verbose 1
  reroute_markers $stem 2
}

# Route again, from global routing, each net that the router's report
# still names. In build T6 the last-fix stage's reroute ended with one
# short that 64 iterations of detailed routing did not clear: a Metal3
# wire of u_tap/net13918 across u_part1, where its guide ran (run record
# 13).
proc reroute_markers {stem rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    set channel [open ${stem}_drc.rpt]
    foreach line [split [read $channel] \n] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names [string map {\\ ""} $name] 1
      }
    }
    close $channel
    set nets {}
    foreach name [dict keys $names] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    puts "marker round $round: [llength $nets] nets named in ${stem}_drc.rpt"
    if {![llength $nets]} {
      return
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc ${stem}_drc.rpt -verbose 1
  }
}

# Protect what a reroute left long. An incremental route may end
# congested, and the router then refuses the guides of the antenna
# repair's reroute (DRT-0352) unless that repair accepts congestion too.
proc protect_rerouted {stem rounds} {
  source flow/stages/antenna_rounds.tcl
  rename repair_antennas repair_antennas_strict
  proc ::repair_antennas {args} {
    repair_antennas_strict {*}$args -allow_congestion
  }
  repair_routed_antennas $stem $rounds
}
