# athwart_bf scan chains

# Chain i runs from scan_in[i] through top segment i, then through
# segment (i mod 4) of partition (i div 4) to scan_out[i]. A lockup latch
# follows wherever the chain passes from one clock tree to another.
source flow/stages/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc pin {inst name} {
  return [$inst findITerm $name]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Trace a clock pin back through gates and buffers to its clock port
proc clock_domain {inst} {
  set net [[pin $inst CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
    set net [[pin $driver $input] getNet]
  }
  error "clock of [$inst getName] not traced to a port"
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

# Add a lockup latch after a flip-flop, clocked by that flip-flop's clock
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
proc add_lockup {flop data_net chain} {
  global block lockup_master tie_master lockups
  incr lockups
  set name "scan_lockup_${chain}_$lockups"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  lassign [$flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [pin $tie L_HI] connect $high
  [pin $latch RESET_B] connect $high
  [pin $latch GATE_N] connect [[pin $flop CLK] getNet]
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
    set previous [add_lockup $previous_flop $previous $chain_index]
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
    set previous [add_lockup $previous_flop $previous $chain_index]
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

save_stage
