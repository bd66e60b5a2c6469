# Final layout checks

# Run from the project's root, with the libraries and settings of the flow:
#   LEVEL=athwart_bf CHECK_DATABASE=build/athwart_bf/6_final.odb openroad -exit -no_init scripts/check_final.tcl
# CHECK_ITEMS names the items to run. CHECK_CONFIG, CHECK_REPORTS and
# CHECK_PARTITION_DATABASE replace the sign-off configuration, the folder
# of sign-off reports and the partition's final database.
if {![info exists ::env(NUM_THREADS)]} {
  set ::env(NUM_THREADS) 3
}
source flow/stages/common.tcl
package require json

set database $::env(CHECK_DATABASE)
set stem [file rootname $database]
set items {hold_buffers lockup_latches topmetal2_spacing clock_slew ir_drop clock_latency}
if {[info exists ::env(CHECK_ITEMS)]} {
  set items $::env(CHECK_ITEMS)
}
set configuration signoff/$level.toml
if {[info exists ::env(CHECK_CONFIG)]} {
  set configuration $::env(CHECK_CONFIG)
}
set reports build/signoff
if {[info exists ::env(CHECK_REPORTS)]} {
  set reports $::env(CHECK_REPORTS)
}
set partition_database build/bf_part/6_final.odb
if {[info exists ::env(CHECK_PARTITION_DATABASE)]} {
  set partition_database $::env(CHECK_PARTITION_DATABASE)
}
if {![info exists lockup_cell]} {
  set lockup_cell sg13g2_dllrq_1
}
# The latch open while its clock is high, which the top's stitching puts
# before a falling-edge register
set lockup_high_cell sg13g2_dlhrq_1
set script [info script]
set failures {}

proc pass {item message} {
  puts "PASS $item: $message"
}

proc fail {item message} {
  lappend ::failures $item
  puts "FAIL $item: $message"
}

proc um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Modes and their SDC files, in order, from the sign-off configuration
proc mode_constraints {} {
  set channel [open $::configuration]
  set text [read $channel]
  close $channel
  set modes {}
  foreach section [split [regsub -all {\n\s*\[} $text "\n\x01\["] \x01] {
    if {![string match {\[\[mode\]\]*} $section]} {
      continue
    }
    if {![regexp {name\s*=\s*"([^"]+)"} $section -> name] || ![regexp {sdc\s*=\s*\[([^\]]*)\]} $section -> list]} {
      error "a mode in $::configuration has no name or no sdc list"
    }
    dict set modes $name [regexp -all -inline {[^",\s]+} $list]
  }
  if {![dict size $modes]} {
    error "$::configuration lists no mode"
  }
  return $modes
}

# A corner's own SPEF where the flow wrote one, else the single SPEF
proc corner_spef {stem corner} {
  if {[file exists ${stem}_$corner.spef]} {
    return ${stem}_$corner.spef
  }
  return $stem.spef
}

# Read the extracted parasitics once, for the timing items
proc load_parasitics {} {
  if {[info exists ::parasitics_loaded]} {
    return
  }
  foreach corner {slow fast} {
    set spef [corner_spef $::stem $corner]
    if {![file exists $spef]} {
      error "no extracted parasitics: $spef is missing"
    }
    read_spef -corner $corner $spef
    puts "     read $spef at $corner"
  }
  set ::parasitics_loaded 1
}

# Read one mode's constraints with the tree built, as signoff does
proc read_mode {mode} {
  set ::clock_tree_built 1
  foreach file [dict get [mode_constraints] $mode] {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

# Early and late arrival of a clock's rising edge at a pin, per corner
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $scene eq $corner && $name eq $clock} {
        lappend [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    error "no propagated $clock arrival at [get_full_name $pin] at $corner"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Trace a clock pin back through buffers, inverters and gates to its port
proc clock_root {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      error "the clock of [[$term getInst] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "the clock of [[$term getInst] getName] has no driver at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp)} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "the clock of [[$term getInst] getName] passes [$inst getName] ($master), which the check does not trace"
    }
  }
  error "the clock of [[$term getInst] getName] is not traced to a port"
}

# Follow a net through buffers and delay cells to the scan elements it feeds
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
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
      } elseif {$master in [list $::lockup_cell $::lockup_high_cell] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $term]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc check_hold_buffers {} {
  # Count what repair_timing -hold inserted, which it names holdN behind
  # a module path. Delay cells under other names count too, because the
  # flow uses them only to fix hold.
  set total 0.0
  set named 0.0
  set delays 0.0
  set named_count 0
  set delay_count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [um2 $master]
    set total [expr {$total + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      set named [expr {$named + $area}]
      incr named_count
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      set delays [expr {$delays + $area}]
      incr delay_count
    }
  }
  if {$total == 0.0} {
    error "the database holds no standard cells"
  }
  set share [expr {100.0 * ($named + $delays) / $total}]
  set text [format "%d hold buffers (%.0f um2) and %d other delay cells (%.0f um2) are %.2f%% of %.0f um2 of standard cells without fillers, limit 10%%" \
    $named_count $named $delay_count $delays $share $total]
  if {$share < 10.0} {
    pass hold_buffers $text
  } else {
    fail hold_buffers $text
  }
}

proc check_lockup_latches {} {
  set chains 0
  set flops 0
  set latches 0
  set crossings {}
  set trees {}
  set broken 0
  set bterms [lsort -dictionary [lmap bterm [$::block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![llength $bterms]} {
    error "the database has no scan_in port"
  }
  foreach name $bterms {
    incr chains

    # Trace the chain to its scan_out port
    set net [[$::block findBTerm $name] getNet]
    set elements {}
    set visited {}
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set described [lmap load $loads {list [lindex $load 0] [[lindex $load 1] getName]}]
        fail lockup_latches "chain from $name branches or breaks at net [$net getName] after [llength $elements] elements: $described"
        incr broken
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        break
      }
      if {$kind eq "partition"} {
        set inst [$object getInst]
        set output [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        lappend elements [list partition [$inst getName] [$inst getName]]
        set net [$output getNet]
      } elseif {$kind eq "flop"} {
        incr flops
        lappend elements [list flop [$object getName] [clock_root [$object findITerm CLK]]]
        set net [[$object findITerm Q] getNet]
      } else {
        incr latches
        set gate [$object findITerm GATE_N]
        if {$gate eq "NULL"} {
          set gate [$object findITerm GATE]
        }
        lappend elements [list lockup [$object getName] [clock_root $gate]]
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL" || [dict exists $visited $net]} {
        fail lockup_latches "chain from $name stops or loops after [lindex $elements end 1]"
        incr broken
        break
      }
      dict set visited $net 1
    }

    # Require a latch on the launching tree between elements on two trees
    set previous ""
    set between {}
    foreach element $elements {
      lassign $element kind instance tree
      if {$kind eq "lockup"} {
        lappend between $element
        continue
      }
      dict set trees [regsub {[0-9]+$} $tree N] 1
      if {$previous ne "" && $tree ne [lindex $previous 2]} {
        set launching [lindex $previous 2]
        dict incr crossings "$launching to [regsub {[0-9]+$} $tree N]"
        set held [lmap latch $between {expr {[lindex $latch 2] eq $launching ? $latch : [continue]}}]
        if {![llength $between]} {
          fail lockup_latches "chain from $name passes from [lindex $previous 1] ($launching tree) to $instance ($tree tree) with no lockup latch"
        } elseif {![llength $held]} {
          fail lockup_latches "chain from $name passes from $launching to $tree through [lindex $between 0 1], which is clocked by [lindex $between 0 2], not by the launching tree"
        }
      }
      set previous $element
      set between {}
    }
  }
  if {!$broken && ![llength [lsearch -all $::failures lockup_latches]]} {
    set counted [lmap {pair count} $crossings {string cat "$count $pair"}]
    set total [tcl::mathop::+ 0 {*}[dict values $crossings]]
    set text "$chains chains, $flops flip-flops and $latches lockup latches on the trees of [join [dict keys $trees] {, }]"
    if {$total} {
      pass lockup_latches "$text, $total crossings ([join $counted {, }]), each behind a lockup latch on the launching tree"
    } else {
      pass lockup_latches "$text, no crossing between trees"
    }
  }
}

proc check_topmetal2_spacing {} {
  # Collect every TopMetal2 shape: supply wires and pins, rings included
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set boxes {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $boxes]} {
    pass topmetal2_spacing "the database has no TopMetal2 shape"
    return
  }

  # Merge the shapes on a grid of their own edges
  set wide_limit [expr {round(5.0 * $::dbu)}]
  set space_limit [expr {round(5.0 * $::dbu)}]
  set run_limit [expr {round(50.0 * $::dbu)}]
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]
  set widest_line 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set widest_line [expr {max($widest_line, min($x2 - $x1, $y2 - $y1))}]
    for {set i [lsearch -sorted -integer $xs $x1]} {[lindex $xs $i] < $x2} {incr i} {
      for {set j [lsearch -sorted -integer $ys $y1]} {[lindex $ys $j] < $y2} {incr j} {
        set metal($i,$j) 1
      }
    }
  }

  # Mark the wide parts: every rectangle of metal over 5 um on both sides,
  # as the kit's deck finds them by sizing down and up by 2.5 um
  set wide_area 0.0
  for {set first 0} {$first < $columns} {incr first} {
    set open {}
    for {set j 0} {$j < $rows} {incr j} {
      lappend open [info exists metal($first,$j)]
    }
    for {set last $first} {$last < $columns} {incr last} {
      if {$last > $first} {
        for {set j 0} {$j < $rows} {incr j} {
          if {[lindex $open $j] && ![info exists metal($last,$j)]} {
            lset open $j 0
          }
        }
      }
      if {1 ni $open} {
        break
      }
      if {[lindex $xs [expr {$last + 1}]] - [lindex $xs $first] <= $wide_limit} {
        continue
      }
      set start ""
      for {set j 0} {$j <= $rows} {incr j} {
        if {$j < $rows && [lindex $open $j]} {
          if {$start eq ""} {
            set start $j
          }
          continue
        }
        if {$start ne "" && [lindex $ys $j] - [lindex $ys $start] > $wide_limit} {
          for {set i $first} {$i <= $last} {incr i} {
            for {set k $start} {$k < $j} {incr k} {
              if {![info exists wide($i,$k)]} {
                set wide($i,$k) 1
                set wide_area [expr {$wide_area + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$k + 1}]] - [lindex $ys $k])}]
              }
            }
          }
        }
        set start ""
      }
    }
  }

  # From each edge of a wide part, look across the gap for the next metal,
  # and sum the run of each facing pair of edges
  set runs {}
  foreach cell [array names wide] {
    lassign [split $cell ,] i j
    foreach {step_i step_j} {1 0 -1 0 0 1 0 -1} {
      set next_i [expr {$i + $step_i}]
      set next_j [expr {$j + $step_j}]
      if {[info exists metal($next_i,$next_j)]} {
        continue
      }
      if {$step_i} {
        set coordinates $xs
        set edge [lindex $xs [expr {$step_i > 0 ? $i + 1 : $i}]]
        set span [list [lindex $ys $j] [lindex $ys [expr {$j + 1}]]]
      } else {
        set coordinates $ys
        set edge [lindex $ys [expr {$step_j > 0 ? $j + 1 : $j}]]
        set span [list [lindex $xs $i] [lindex $xs [expr {$i + 1}]]]
      }
      while {$next_i >= 0 && $next_i < $columns && $next_j >= 0 && $next_j < $rows} {
        set index [expr {$step_i ? $next_i : $next_j}]
        set near [lindex $coordinates [expr {($step_i + $step_j) > 0 ? $index : $index + 1}]]
        set gap [expr {abs($near - $edge)}]
        if {$gap >= $space_limit} {
          break
        }
        if {[info exists metal($next_i,$next_j)]} {
          dict lappend runs [list [expr {$step_i ? "x" : "y"}] $edge $near] $span
          break
        }
        incr next_i $step_i
        incr next_j $step_j
      }
    }
  }
  set violations {}
  dict for {pair spans} $runs {
    lassign $pair axis edge near
    set spans [lsort -integer -index 0 $spans]
    set run_start ""
    set run_end ""
    foreach span [concat $spans {{"" ""}}] {
      lassign $span low high
      if {$low ne "" && $run_end ne "" && $low <= $run_end} {
        set run_end [expr {max($run_end, $high)}]
        continue
      }
      if {$run_end ne "" && $run_end - $run_start > $run_limit} {
        lappend violations [list $axis $edge $near $run_start $run_end]
      }
      set run_start $low
      set run_end $high
    }
  }
  set shape_text [format "%d TopMetal2 shapes, the widest rectangle %.2f um across, %.0f um2 of metal wider than 5 um" \
    [llength $boxes] [expr {$widest_line / $::dbu}] [expr {$wide_area / $::dbu / $::dbu}]]
  if {![llength $violations]} {
    pass topmetal2_spacing "$shape_text, none within 5 um of other TopMetal2 over more than 50 um (TM2.bR)"
    return
  }
  foreach violation [lrange $violations 0 9] {
    lassign $violation axis edge near run_start run_end
    set across [format "%.2f to %.2f" [expr {min($edge, $near) / $::dbu}] [expr {max($edge, $near) / $::dbu}]]
    set along [format "%.2f to %.2f" [expr {$run_start / $::dbu}] [expr {$run_end / $::dbu}]]
    set where [expr {$axis eq "x" ? "x $across, y $along" : "y $across, x $along"}]
    puts [format "     %.2f um gap beside a line wider than 5 um over %.2f um at %s" [expr {abs($edge - $near) / $::dbu}] [expr {($run_end - $run_start) / $::dbu}] $where]
  }
  fail topmetal2_spacing "$shape_text, [llength $violations] gaps under 5 um beside a wide line over more than 50 um (TM2.bR)"
}

# Pull the commands out of an SDC file and those it sources
proc sdc_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands {}
  set command ""
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set words [regexp -all -inline {\S+} [regsub {#.*} $command ""]]
    if {[lindex $words 0] eq "source" && [file exists [lindex $words 1]]} {
      lappend commands {*}[sdc_commands [lindex $words 1]]
    } elseif {[llength $words]} {
      lappend commands $words
    }
    set command ""
  }
  return $commands
}

proc check_clock_slew {} {
  # Find the modes whose constraints limit slew on clock paths
  set limited {}
  set files {}
  dict for {mode sdc_files} [mode_constraints] {
    foreach file $sdc_files {
      lappend files $file
      foreach words [sdc_commands $file] {
        if {[lindex $words 0] eq "set_max_transition" && "-clock_path" in $words} {
          dict lappend limited $mode "$file: [join $words]"
        }
      }
    }
  }
  if {![dict size $limited]} {
    pass clock_slew "no mode sets set_max_transition -clock_path (read the [dict size [mode_constraints]] modes' [llength [lsort -unique $files]] SDC files and those they source), so the requirements ask for no clock slew measurement here"
    return
  }

  # Measure each limited mode in a session of its own, since modes differ
  # in case analysis
  dict for {mode commands} $limited {
    puts "     $mode: [join $commands {; }]"
    set status [catch {exec env LEVEL=$::level CHECK_DATABASE=$::database CHECK_CONFIG=$::configuration \
      CHECK_ITEMS=clock_slew_mode CHECK_MODE=$mode NUM_THREADS=$::env(NUM_THREADS) \
      openroad -exit -no_init -threads $::env(NUM_THREADS) $::script 2>@1} output]
    set judged 0
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL) clock_slew_mode: (.*)$} $line -> verdict text]} {
        [string tolower $verdict] clock_slew "$mode: $text"
        set judged 1
      } elseif {[string match "     *" $line]} {
        puts $line
      }
    }
    if {!$judged} {
      fail clock_slew "$mode: the measuring session failed: [lindex [split $output \n] end]"
    }
  }
}

proc check_clock_slew_mode {} {
  set mode $::env(CHECK_MODE)

  # Record the clock-path limits as the SDC sets them
  set ::clock_limits {}
  rename ::set_max_transition ::original_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
      foreach clock [lindex $args end] {
        dict set ::clock_limits [get_name $clock] $value
      }
    }
    ::original_set_max_transition {*}$args
  }
  load_parasitics
  read_mode $mode
  if {![dict size $::clock_limits]} {
    error "the SDC of mode $mode sets no clock-path limit on a clock"
  }

  # Walk each limited clock's network from its source to the clock pins
  set over 0
  set measured 0
  foreach corner {slow fast} {
    set scene [list [sta::find_scene $corner]]
    dict for {clock limit} $::clock_limits {
      set pins {}
      set queue [get_property [get_clocks $clock] sources]
      set seen {}
      while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        lappend pins $pin
        if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
          set cell [$pin instance]
          if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp|mux)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] ni {GATE SCE S}} {
            lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
          }
          continue
        }
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
          set load [$iterator next]
          if {$load ne $pin && ([get_property $load direction] ne "output" || [$load is_top_level_port])} {
            lappend queue $load
          }
        }
        $iterator finish
      }
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set slew [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 4]
          incr measured
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > $limit} {
            incr over
          }
        }
      }
      puts [format "     %s at %s: %d clock-tree pins, worst slew %.4f ns at %s, limit %s ns" $clock $corner [llength $pins] $worst $worst_pin $limit]
    }
  }
  if {$over} {
    fail clock_slew_mode "$over of $measured pin slews over the clock-path limit"
  } else {
    pass clock_slew_mode "all $measured pin slews within the clock-path limit"
  }
}

proc check_ir_drop {} {
  # Sum the two levels' worst static drops at the workload's power
  set total 0.0
  set parts {}
  foreach name {bf_part athwart_bf} {
    set file $::reports/$name/report.json
    if {![file exists $file]} {
      fail ir_drop "no sign-off report $file"
      continue
    }
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report name] || [dict get $report name] ne $name} {
      fail ir_drop "$file is not a report of $name"
      continue
    }
    if {"ir" in [dict get $report not_run] || ![dict exists $report figures ir_drop_pct]} {
      fail ir_drop "$file has no ir_drop_pct: the ir check was not run"
      continue
    }
    set drop [dict get $report figures ir_drop_pct]
    set total [expr {$total + $drop}]
    lappend parts [format "%s %.3f%%" $name $drop]
  }
  if {[llength $parts] != 2} {
    return
  }

  # Drop scales with power, so 1.6% at the workload is 2% at 1.25 times it
  set text [format "%s add to %.3f%% at the workload's power, %.3f%% at 1.25 times it, limit 1.6%% and 2%%" \
    [join $parts " and "] $total [expr {1.25 * $total}]]
  if {$total <= 1.6} {
    pass ir_drop $text
  } else {
    fail ir_drop $text
  }
}

proc check_clock_latency {} {
  load_parasitics
  set corners {slow fast}

  # At the partition, report its registers' arrival from its clock pin,
  # with the constraints of its timing views, which leave out the driver
  # that the top's tree replaces
  if {$::level eq "bf_part"} {
    set ::clock_tree_built 1
    read_sdc $::view_sdc_file
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    foreach corner $corners {
      set latencies {}
      set skipped 0
      foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[[sta::sta_to_db_inst [$pin instance]] isBlock] || [catch {clock_arrival $pin clk $corner} arrival]} {
          incr skipped
          continue
        }
        lassign $arrival early late
        lappend latencies [ns [expr {($early + $late) / 2}]]
      }
      if {![llength $latencies]} {
        error "no register has a propagated clk arrival at $corner"
      }
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      puts [format "     bf_part clock latency at %s: mean %.4f ns, %.4f to %.4f ns over %d registers (%d macro or inverted clock pins left out)" \
        $corner $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies] $skipped]
    }
    pass clock_latency "the partition's latency is measured; the top's run compares it with the top's registers"
    return
  }
  read_mode [lindex [dict keys [mode_constraints]] 0]
  sta::worst_slack_cmd max

  # Measure the partition's own latency from its final database
  set status [catch {exec env LEVEL=bf_part CHECK_DATABASE=$::partition_database CHECK_ITEMS=clock_latency \
    CHECK_CONFIG=signoff/bf_part.toml NUM_THREADS=$::env(NUM_THREADS) \
    openroad -exit -no_init -threads $::env(NUM_THREADS) $::script 2>@1} output]
  set inside {}
  foreach line [split $output \n] {
    if {[regexp {bf_part clock latency at (\S+): mean ([-0-9.]+) ns} $line -> corner mean]} {
      dict set inside $corner $mean
      puts $line
    }
  }
  if {$status || [dict size $inside] != [llength $corners]} {
    error "the partition's latency could not be measured from $::partition_database: [lindex [split $output \n] end]"
  }

  # Count the partitions' registers through their clock pins, against the
  # top's own registers, within signoff's port register bar
  set period [get_property [get_clocks clk] period]
  set bar [expr {max(0.03 * $period, 0.5)}]
  set worst 0.0
  foreach corner $corners {
    set top_mean [mean_clock_arrival clk $corner]
    puts [format "     top registers at %s: mean arrival %.4f ns" $corner $top_mean]
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] ne $::partition} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      lassign [clock_arrival $pin clk $corner] early late
      set at_pin [ns [expr {($early + $late) / 2}]]
      set through [expr {$at_pin + [dict get $inside $corner]}]
      set offset [expr {$through - $top_mean}]
      set worst [expr {max($worst, abs($offset))}]
      puts [format "     %s at %s: clk pin %.4f ns (%.4f to %.4f), registers %.4f ns, %+.4f ns from the top's mean" \
        [$inst getName] $corner $at_pin [ns $early] [ns $late] $through $offset]
    }
  }
  set text [format "partitions' registers, counted through, lie at most %.4f ns from the top's registers' mean, limit %.3f ns" $worst $bar]
  if {$worst <= $bar} {
    pass clock_latency $text
  } else {
    fail clock_latency $text
  }
}

puts "checking $database at level $level: $items"
read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach item $items {
  puts "== $item"
  set started [clock milliseconds]
  if {[catch {check_$item} message]} {
    fail $item "could not be checked: $message"
  }
  puts [format "     %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

if {[llength $failures]} {
  puts "FINAL CHECKS FAILED: [lsort -unique $failures]"
  exit 1
}
puts "FINAL CHECKS PASSED"
