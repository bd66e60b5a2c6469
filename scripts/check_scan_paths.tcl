# Scan paths

# Run from the project's root on a level's placed or final database:
#   LEVEL=bf_part CHECK_DATABASE=build/bf_part/6_final.odb openroad -exit -no_init scripts/check_scan_paths.tcl
#   LEVEL=athwart_bf CHECK_DATABASE=build/athwart_bf/6_final.odb openroad -exit -no_init scripts/check_scan_paths.tcl
set level $::env(LEVEL)
set database $::env(CHECK_DATABASE)
source flow/$level/settings.tcl
if {![info exists lockup_cell]} {
  set lockup_cell sg13g2_dllrq_1
}
# The top's stitching puts a latch open while its clock is low before a
# rising-edge register and one open while it is high before a
# falling-edge register
set lockup_cells [list $lockup_cell sg13g2_dlhrq_1]
puts "checking the scan paths of $database at level $level"
if {![file exists $database]} {
  puts "FAIL $level: $database is missing"
  exit 1
}

# Read the standard cells, whose functions identify buffers and inverters
set libraries [lsearch -all -inline -glob $slow_libs $platform_dir/lib/*]
if {![llength $libraries]} {
  puts "FAIL $level: no standard-cell library in flow/$level/settings.tcl"
  exit 1
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set items 0
set failures 0
set diodes 0
set idle_cells 0

proc pass {item message} {
  incr ::items
  puts "PASS $item: $message"
}

proc fail {item message} {
  incr ::items
  incr ::failures
  puts "FAIL $item: $message"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc describe {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName] ([master_of [$term getInst]])"
}

# Classify an instance as buffer or inverter from its Liberty function
proc role {inst} {
  set cell [sta::find_liberty_cell [master_of $inst]]
  if {$cell eq "NULL" || $cell eq ""} {
    return ""
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return ""
}

proc signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
      lappend terms $term
    }
  }
  return $terms
}

proc count_text {buffers inverters} {
  return "$buffers [expr {$buffers == 1 ? "buffer" : "buffers"}] and $inverters [expr {$inverters == 1 ? "inverter" : "inverters"}]"
}

# Follow a net forward through buffers and inverters. Each load that is
# neither comes back as {kind object buffers inverters}, kind being pin
# or port. Antenna diodes carry no data and are only counted, and so are
# buffers and inverters whose output loads nothing.
proc loads {start} {
  set found {}
  set pending [list [list $start 0 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net buffers inverters
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set loaded 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [list port $bterm $buffers $inverters]
        set loaded 1
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr ::diodes
        continue
      }
      set loaded 1
      set role [role $inst]
      set outputs [signal_terms $inst output]
      if {$role eq "" || [llength $outputs] != 1} {
        lappend found [list pin $term $buffers $inverters]
        continue
      }
      set output [[lindex $outputs 0] getNet]
      if {$output eq "NULL"} {
        lappend found [list pin $term $buffers $inverters]
      } elseif {$role eq "buffer"} {
        lappend pending [list $output [expr {$buffers + 1}] $inverters]
      } else {
        lappend pending [list $output $buffers [expr {$inverters + 1}]]
      }
    }
    if {!$loaded && $net ne $start} {
      incr ::idle_cells
    }
  }
  return $found
}

# Follow a net back through buffers and inverters to its source, given as
# {kind object buffers inverters}: kind is port, pin (the driving output
# of any other cell), or none with the last net as object
proc origin {term} {
  return [net_origin [$term getNet]]
}

proc net_origin {net} {
  set buffers 0
  set inverters 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "unconnected" $buffers $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return [list port $bterm $buffers $inverters]
      }
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $drivers] != 1} {
      return [list none "net [$net getName] with [llength $drivers] drivers" $buffers $inverters]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set role [role $inst]
    set inputs [signal_terms $inst input]
    if {$role eq "" || [llength $inputs] != 1} {
      return [list pin $driver $buffers $inverters]
    }
    if {$role eq "buffer"} {
      incr buffers
    } else {
      incr inverters
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none "a loop of buffers at net [$net getName]" $buffers $inverters]
}

# Require a pin to follow a port through buffers and an even number of
# inverters
proc check_follows {item term port} {
  lassign [origin $term] kind object buffers inverters
  set path [count_text $buffers $inverters]
  if {$kind eq "port" && [$object getName] eq $port && $inverters % 2 == 0} {
    pass $item "$port through $path, non-inverted"
  } elseif {$kind eq "port" && [$object getName] eq $port} {
    fail $item "$port through $path, inverted"
  } elseif {$kind eq "port"} {
    fail $item "driven from port [$object getName] through $path, not from $port"
  } elseif {$kind eq "pin"} {
    fail $item "driven by [describe $object] through $path, not by $port through buffers and inverters"
  } else {
    fail $item "traced through $path to $object, not to $port"
  }
}

if {![info exists partition]} {
  # Require every scan input of bf_part to reach only SCD pins. The top
  # drops the paths into these inputs in its func and capture modes, where
  # scan_en is 0, and a scan flip-flop takes SCD only while SCE is 1 (next
  # state (SCE*SCD)+(SCE'*D) in the cell library).
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![llength $ports]} {
    fail $level "no scan_in port in the database"
  }
  set flops {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
      fail $port "the port is not connected"
      continue
    }
    set found [loads $net]
    set wrong {}
    set good {}
    foreach load $found {
      lassign $load kind object buffers inverters
      if {$kind eq "pin" && [string match $scan_flop_family [master_of [$object getInst]]] && [[$object getMTerm] getName] eq "SCD"} {
        lappend good "[describe $object] through [count_text $buffers $inverters]"
        lappend flops [$object getInst]
      } elseif {$kind eq "pin"} {
        lappend wrong "[describe $object] through [count_text $buffers $inverters]"
      } else {
        lappend wrong "port [$object getName] through [count_text $buffers $inverters]"
      }
    }
    if {[llength $wrong]} {
      fail $port "reaches [join $wrong {, }], which is not the SCD pin of a scan flip-flop"
    } elseif {![llength $good]} {
      fail $port "reaches no scan flip-flop"
    } else {
      pass $port "reaches only [join $good {, }]"
    }
  }

  # Require each of those flip-flops to shift only while scan_en is 1
  foreach flop [lsort -unique $flops] {
    check_follows "[$flop getName]/SCE" [$flop findITerm SCE] scan_en
  }
} else {
  # Require each partition scan input of athwart_bf to take data from a
  # chain end that loads nothing else, and each partition's scan_en to
  # follow the top's scan_en port without inversion
  set copies [lsort -dictionary [lmap inst [$block getInsts] {expr {[master_of $inst] eq $partition ? [$inst getName] : [continue]}}]]
  if {![llength $copies]} {
    fail $level "no instance of $partition in the database"
  }
  foreach name $copies {
    set copy [$block findInst $name]
    set pins [lsort -dictionary [lmap term [$copy getITerms] {expr {[string match scan_in* [[$term getMTerm] getName]] ? [[$term getMTerm] getName] : [continue]}}]]
    if {![llength $pins]} {
      fail $name "no scan_in pin"
    }
    foreach pin $pins {
      set input [$copy findITerm $pin]
      set item $name/$pin
      lassign [origin $input] kind object buffers inverters
      set path [count_text $buffers $inverters]
      if {$kind eq "none"} {
        fail $item "traced through $path to $object"
        continue
      }
      if {$kind eq "port"} {
        set chain_end "port [$object getName]"
        set chain_end_net [$object getNet]
      } else {
        set chain_end [describe $object]
        set chain_end_net [$object getNet]
        set chain_end_master [master_of [$object getInst]]
        if {$chain_end_master ni $lockup_cells && ![string match $scan_flop_family $chain_end_master]} {
          fail $item "driven by $chain_end through $path, which is neither a lockup latch nor a scan flip-flop"
          continue
        }
      }
      set wrong {}
      set reached 0
      foreach load [loads $chain_end_net] {
        lassign $load load_kind load_object
        if {$load_kind eq "pin" && [[$load_object getInst] isBlock] && [master_of [$load_object getInst]] eq $partition
            && [string match scan_in* [[$load_object getMTerm] getName]]} {
          if {$load_object eq $input} {
            set reached 1
          }
        } elseif {$load_kind eq "pin"} {
          lappend wrong [describe $load_object]
        } else {
          lappend wrong "port [$load_object getName]"
        }
      }
      if {[llength $wrong]} {
        fail $item "driven by $chain_end through $path, which also loads [join $wrong {, }]"
      } elseif {!$reached} {
        fail $item "driven by $chain_end, whose loads do not include the pin"
      } else {
        pass $item "driven by $chain_end through $path, which loads only partition scan inputs"
      }
    }
    set enable [$copy findITerm scan_en]
    if {$enable eq "NULL"} {
      fail $name/scan_en "no scan_en pin"
    } else {
      check_follows $name/scan_en $enable scan_en
    }
  }

  # Require every scan_in port of the top to reach only chain starts. The
  # at-speed modes give these ports a multicycle path of the shift period,
  # which holds only while the data that they carry is sampled in shift
  # alone.
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![llength $ports]} {
    fail $level "no scan_in port in the database"
  }
  set flops {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
      fail $port "the port is not connected"
      continue
    }
    set wrong {}
    set good {}
    foreach load [loads $net] {
      lassign $load kind object buffers inverters
      set path [count_text $buffers $inverters]
      if {$kind eq "port"} {
        lappend wrong "port [$object getName] through $path"
        continue
      }
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {[string match $scan_flop_family [master_of $inst]] && $pin eq "SCD"} {
        lappend good "[describe $object] through $path"
        if {$inst ni $flops} {
          lappend flops $inst
        }
      } elseif {[master_of $inst] in $lockup_cells && $pin eq "D"} {
        lappend good "[describe $object] through $path"
      } elseif {[$inst isBlock] && [master_of $inst] eq $partition && [string match scan_in* $pin]} {
        lappend good "[describe $object] through $path"
      } else {
        lappend wrong "[describe $object] through $path"
      }
    }
    if {[llength $wrong]} {
      fail $port "reaches [join $wrong {, }], which is not a chain start"
    } elseif {![llength $good]} {
      fail $port "reaches no chain start"
    } else {
      pass $port "reaches only [join $good {, }]"
    }
  }
  foreach flop $flops {
    check_follows "[$flop getName]/SCE" [$flop findITerm SCE] scan_en
  }

  # Require every scan_out port to be driven by a chain end whose net
  # loads nothing but the port, for the same multicycle path
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![llength $ports]} {
    fail $level "no scan_out port in the database"
  }
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fail $port "the port is not connected"
      continue
    }
    lassign [net_origin $net] kind object buffers inverters
    set path [count_text $buffers $inverters]
    if {$kind eq "none"} {
      fail $port "traced through $path to $object"
      continue
    }
    if {$kind eq "port"} {
      fail $port "driven from port [$object getName] through $path, not by a chain end"
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {!(([string match $scan_flop_family [master_of $inst]] && $pin eq "Q")
          || ([master_of $inst] in $lockup_cells && $pin eq "Q")
          || ([$inst isBlock] && [master_of $inst] eq $partition && [string match scan_out* $pin]))} {
      fail $port "driven by [describe $object] through $path, which is not a chain end"
      continue
    }
    if {$inverters % 2} {
      fail $port "driven by [describe $object] through $path, inverted"
      continue
    }
    set wrong {}
    set reached 0
    foreach load [loads [$object getNet]] {
      lassign $load load_kind load_object
      if {$load_kind eq "port" && $load_object eq $bterm} {
        set reached 1
      } elseif {$load_kind eq "port"} {
        lappend wrong "port [$load_object getName]"
      } else {
        lappend wrong [describe $load_object]
      }
    }
    if {[llength $wrong]} {
      fail $port "driven by [describe $object] through $path, which also loads [join $wrong {, }]"
    } elseif {!$reached} {
      fail $port "driven by [describe $object], whose loads do not include the port"
    } else {
      pass $port "driven by [describe $object] through $path, which loads only the port"
    }
  }

  # Require every scan flip-flop of the top to follow scan_en at SCE
  # without inversion. The shift mode drops the hold checks onto their D
  # pins, since with scan_en held at 1 a scan flip-flop takes SCD and
  # samples no D (next state (SCE*SCD)+(SCE'*D) in the cell library).
  # One line stands for all that pass.
  set followed 0
  foreach inst [$block getInsts] {
    if {![string match $scan_flop_family [master_of $inst]]} {
      continue
    }
    lassign [origin [$inst findITerm SCE]] kind object buffers inverters
    if {$kind eq "port" && [$object getName] eq "scan_en" && $inverters % 2 == 0} {
      incr followed
    } else {
      check_follows "[$inst getName]/SCE" [$inst findITerm SCE] scan_en
    }
  }
  if {$followed == 0} {
    fail "$level scan flip-flops" "none follows scan_en at SCE"
  } else {
    pass "$level scan flip-flops" "SCE of $followed follows scan_en through buffers"
  }
}

if {$diodes} {
  puts "$diodes antenna diodes on the traced nets, counted as no load"
}
if {$idle_cells} {
  puts "$idle_cells buffers or inverters on the traced nets drive nothing, counted as no load"
}
if {$failures} {
  puts "SCAN PATHS FAILED: $failures of $items items at $level"
  exit 1
}
puts "SCAN PATHS PASSED: $items items at $level"
