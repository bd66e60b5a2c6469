# athwart_bf before global route: clock fanout within the limit, and
# antenna diodes at the partitions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair antennas after detailed routing alone. At global route the
# repair's incremental reroute of 1,871 nets ran for over 15 minutes
# without an end in the congestion by the south pins.
set route_antennas 0

# Route with CUGR. The stock router cleared the overflow only by sending
# nets of the south strip round the partitions (1.68 pF on a trst_n
# branch, setup -13.8 ns); CUGR routes them straight (-0.85 ns).
set route_cugr 1

# Take the tree's non-default rules off its nets. With them, repair at
# global route stopped in the maze router (GRT-0183, heap underflow) on a
# net beside a clock net whose rule the router had already dropped.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "removed the non-default rule from $ruled clock nets"

# Split the loads of a clock buffer that drives more than Liberty's
# fanout limit of 8. The tree builder gave the roots of twelve small
# gated trees 16 or 32 sinks (run record 06). Sinks go in groups of up
# to 8, in columns of 60 um and upward in each, each group behind a new
# buffer of the root's kind at its middle.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $sinks] <= $fanout_limit} {
    continue
  }
  set keyed [lmap term $sinks {
    lassign [[$term getInst] getLocation] x y
    list $term [expr {$x / (60 * $dbu)}] $y
  }]
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set master [[$driver getInst] getMaster]
  set groups [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $keyed] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[[$driver getInst] getName]_split$group"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set term [lindex $member 0]
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $term disconnect
      $term connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $branch
      }
    }
  }
  incr split
}
puts "split the loads of $split clock buffers over the fanout limit"

# The partitions' abstract has no antenna values, so the antenna check
# cannot see a long top net that ends on a partition's gate, nor a gate
# of the top that a partition drives. Put a diode beside each partition
# input pin and beside each gate that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      add_diode $net [expr {$x - 720}] [expr {[$box yMax] + round($macro_halo * $dbu)}]
    } else {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst ne $inst && [$load isInputSignal] && ![$load_inst isBlock]} {
          lassign [$load_inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "added $diodes diodes at the partitions"

# Legalize the split buffers, and the diodes beside their pins and gates
source flow/stages/clear_macros.tcl
detailed_placement -max_displacement $legalize_displacement
global_connect
