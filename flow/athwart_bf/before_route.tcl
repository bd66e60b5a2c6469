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

source flow/stages/split_clock_fanout.tcl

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
