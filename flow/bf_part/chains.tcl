# bf_part scan chains

source flow/stages/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc pin {inst name} {
  return [$inst findITerm $name]
}

# Collect the scan flip-flops, with each synchronizer's stages as one unit
# in data order, so that only a unit's last stage drives the chain onward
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
    set progress 0
    foreach stage $remaining {
      set driver_net [[pin $stage D] getNet]
      set fed_by_other 0
      foreach other $remaining {
        if {$other ne $stage && [[pin $other Q] getNet] eq $driver_net} {
          set fed_by_other 1
        }
      }
      if {!$fed_by_other} {
        lappend ordered $stage
        set remaining [lsearch -all -inline -not -exact $remaining $stage]
        set progress 1
        break
      }
    }
    if {!$progress} {
      error "synchronizer $parent has no first stage"
    }
  }
  lappend units $ordered
  puts "synchronizer $parent: [lmap stage $ordered {$stage getName}]"
}

# Order the units in a serpentine over horizontal bands of the core
set band [expr {$chain_band_height * $dbu}]
set keyed {}
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $unit]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# Cut the order into equal chains
set flops 0
foreach unit $ordered {
  incr flops [llength $unit]
}
set chains {}
set chain {}
set chain_index 0
set filled 0
foreach unit $ordered {
  lappend chain {*}$unit
  incr filled [llength $unit]
  if {$filled >= ($chain_index + 1) * $flops / double($scan_chains) && $chain_index < $scan_chains - 1} {
    lappend chains $chain
    set chain {}
    incr chain_index
  }
}
lappend chains $chain

# Stitch each chain from scan_in to scan_out, all shifting on scan_en
set enable [port_net scan_en]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [pin $flop SCE] connect $enable
    [pin $flop SCD] connect $previous
    set previous [[pin $flop Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [pin $flop Q] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  $output disconnect
  $output connect $previous
  puts "chain $index: [llength $chain] flip-flops"
  incr index
}

# Remove tie cells left driving nothing
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        puts "removed idle tie cell [$inst getName]"
        odb::dbInst_destroy $inst
      }
    }
  }
}

save_stage
