# athwart_bf scan chains

# Chain i runs from scan_in[i] through top segment i, then through
# segment (i mod 4) of partition (i div 4) to scan_out[i]. A lockup latch
# follows wherever the chain passes from one clock tree to another.
source flow/stages/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Place the strip's units by their connections before stitching, since
# global placement leaves them spread over the whole strip in a fixed
# pattern. In sweeps, each cell moves to the mean, over its nets, of the
# other pins of each net, within its strip box, so that a unit gathers by
# its ports and the logic it serves. Nets of more than 64 pins, such as
# clocks and resets, pull every cell alike and are left out. Spread as
# before, a TAP reset buffer stood 780 um west of its port and its loads,
# and trst_n missed recovery by 11.9 ns (run record 06).
proc pin_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}
foreach {pattern box} $strip_units {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set cells {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  for {set sweep 0} {$sweep < 40} {incr sweep} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set nets 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set others {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend others [pin_xy $other]
          }
        }
        foreach bterm [$net getBTerms] {
          set pin_box [$bterm getBBox]
          lappend others [list [$pin_box xCenter] [$pin_box yCenter]]
        }
        if {[llength $others] == 0 || [llength $others] > 64} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        foreach xy $others {
          set net_x [expr {$net_x + [lindex $xy 0]}]
          set net_y [expr {$net_y + [lindex $xy 1]}]
        }
        set sum_x [expr {$sum_x + $net_x / [llength $others]}]
        set sum_y [expr {$sum_y + $net_y / [llength $others]}]
        incr nets
      }
      if {$nets == 0} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {min(max(round($sum_x / $nets - [$master getWidth] / 2.0), $x1), $x2 - [$master getWidth])}]
      set y [expr {min(max(round($sum_y / $nets - [$master getHeight] / 2.0), $y1), $y2 - [$master getHeight])}]
      $inst setLocation $x $y
    }
  }

  # Spread them in that order along the strip to a density of 0.3 about
  # their middle. Gathered closer, they sent every TAP net up one channel,
  # whose vertical tracks then ran out and the detours lengthened the APB
  # crossings.
  set area 0.0
  set sum_x 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
  }
  set span [expr {min($area / (($y2 - $y1) * 0.3), $x2 - $x1 - 20 * $dbu)}]
  set start [expr {min(max($sum_x / [llength $cells] - $span / 2, $x1), $x2 - 20 * $dbu - $span)}]
  set ordered [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 0]}]]
  set rank 0
  foreach entry $ordered {
    set inst [lindex $entry 0]
    $inst setLocation [expr {round($start + $rank * $span / [llength $cells])}] [lindex [$inst getLocation] 1]
    incr rank
  }
  puts [format "placed %d cells of %s by their connections, x from %.1f to %.1f um" [llength $cells] $pattern \
    [expr {$start / $dbu}] [expr {($start + $span) / $dbu}]]
}

proc pin {inst name} {
  return [$inst findITerm $name]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Trace a clock pin back through gates, buffers and inverters to its clock
# port, and count the inverters on the way: a flip-flop behind an odd
# number of them takes its data at the clock's falling edge
proc clock_source {inst} {
  set net [[pin $inst CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the clock of [$inst getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match *_inv_* $master]} {
      incr inversions
    }
    set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
    set net [[pin $driver $input] getNet]
  }
  error "clock of [$inst getName] not traced to a port"
}

proc clock_domain {inst} {
  return [lindex [clock_source $inst] 0]
}

proc falling_edge {inst} {
  return [lindex [clock_source $inst] 1]
}

# Collect the top's scan flip-flops, each synchronizer's stages as one
# unit in data order, and each unit's clock domain
set units {}
set synchronizers {}
set synchronizer_paths [synchronizer_paths]
puts "[llength $synchronizer_paths] synchronizers in the netlist"
foreach inst [$block getInsts] {
  if {![string match $scan_flop_family [[$inst getMaster] getName]]} {
    continue
  }
  set parent [parent_path $inst]
  if {$parent in $synchronizer_paths} {
    dict lappend synchronizers $parent $inst
  } else {
    lappend units [list $inst]
  }
}
dict for {parent stages} $synchronizers {
  set ordered {}
  set remaining $stages
  while {[llength $remaining]} {
    set first ""
    foreach stage $remaining {
      set fed 0
      foreach other $remaining {
        if {$other ne $stage && [[pin $other Q] getNet] eq [[pin $stage D] getNet]} {
          set fed 1
        }
      }
      if {!$fed} {
        set first $stage
        break
      }
    }
    if {$first eq ""} {
      error "synchronizer $parent has no first stage"
    }
    lappend ordered $first
    set remaining [lsearch -all -inline -not -exact $remaining $first]
  }
  lappend units $ordered
}

# Order by domain, then in a serpentine over horizontal bands
set band [expr {$chain_band_height * $dbu}]
set domain_order {pclk tck clk}
set keyed {}
foreach unit $units {
  set domain [clock_domain [lindex $unit 0]]
  lassign [[lindex $unit 0] getLocation] x y
  set row [expr {int($y / $band)}]
  lappend keyed [list [lsearch $domain_order $domain] $row [expr {$row % 2 ? -$x : $x}] $unit $domain]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
set flops 0
foreach entry $keyed {
  incr flops [llength [lindex $entry 3]]
}
puts "$flops top flip-flops in [llength $keyed] units"

# Add a lockup latch after a flip-flop, clocked by that flip-flop's clock,
# wherever the chain passes from one clock tree to another, as the
# requirements ask. The latch closes at the edge at which the next
# register samples: it is open while the launching clock is low
# (lockup_cell, sg13g2_dllrq_1) before a rising-edge register, and open
# while it is high (sg13g2_dlhrq_1) before a falling-edge one, so that in
# every case the next register takes the same bit as it would with no
# latch, and the chain's length stays as its chain file states. Release
# 1.0 put the low-open latch before the falling-edge u_tap/tap_tdo: it
# opened at the very edge at which that register samples, chain 0 lost a
# position in the netlist simulation of scan shift and shift hold missed
# by -0.297 ns (run record 10). Run record 11 then left latches out
# between registers of different edges, against the requirement, and the
# final check failed on that crossing (run record 13).
set lockup_master [$db findMaster $lockup_cell]
set lockup_high_master [$db findMaster sg13g2_dlhrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
proc add_lockup {flop data_net chain to_falling} {
  global block lockup_master lockup_high_master tie_master lockups
  incr lockups
  set name "scan_lockup_${chain}_$lockups"
  set latch [odb::dbInst_create $block [expr {$to_falling ? $lockup_high_master : $lockup_master}] $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  lassign [$flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [pin $tie L_HI] connect $high
  [pin $latch RESET_B] connect $high
  [pin $latch [expr {$to_falling ? "GATE" : "GATE_N"}]] connect [[pin $flop CLK] getNet]
  [pin $latch D] connect $data_net
  set output [odb::dbNet_create $block "${name}_q"]
  [pin $latch Q] connect $output
  return $output
}

# Stitch the segments and hand each on to its partition
set enable [port_net scan_en]
set index 0
set chain_index 0
set previous [port_net "scan_in\[0\]"]
set previous_flop ""
set previous_domain ""
set filled 0
foreach entry $keyed {
  lassign $entry order row along unit domain
  if {$previous_flop ne "" && $domain ne $previous_domain} {
    set previous [add_lockup $previous_flop $previous $chain_index [falling_edge [lindex $unit 0]]]
  }
  foreach flop $unit {
    [pin $flop SCE] connect $enable
    [pin $flop SCD] connect $previous
    set previous [[pin $flop Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [pin $flop Q] connect $previous
    }
    set previous_flop $flop
  }
  set previous_domain $domain
  incr filled [llength $unit]
  if {$filled >= ($chain_index + 1) * $flops / double($scan_chains) || $entry eq [lindex $keyed end]} {
    # The partitions' chains begin with rising-edge clk registers on the
    # partition's own tree
    set previous [add_lockup $previous_flop $previous $chain_index 0]
    set partition [$block findInst "u_part[expr {$chain_index / 4}]"]
    set partition_input [pin $partition "scan_in\[[expr {$chain_index % 4}]\]"]
    $partition_input disconnect
    $partition_input connect $previous
    puts "chain $chain_index: top segment ends at [$previous_flop getName], then [$partition getName]"
    incr chain_index
    if {$chain_index < $scan_chains} {
      set previous [port_net "scan_in\[$chain_index\]"]
      set previous_flop ""
      set previous_domain ""
    }
  }
}
puts "$lockups lockup latches"

# Remove the buffers that joined each scan_in port to its partition's
# scan input before stitching. Their outputs now drive nothing.
set removed 0
for {set chain_index 0} {$chain_index < $scan_chains} {incr chain_index} {
  foreach term [[port_net "scan_in\[$chain_index\]"] getITerms] {
    set inst [$term getInst]
    if {[$inst isBlock] || ![$term isInputSignal]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {[$output isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        break
      }
    }
  }
}
puts "removed $removed buffers left without a load on the scan_in ports"

save_stage
