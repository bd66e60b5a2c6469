# Liberty view against the routed top

# Run from the project's root in openroad, one corner a session:
#   CHECK_LIBERTY=build/handoff/athwart_bf/athwart_bf_slow.lib CHECK_CORNER=slow \
#     openroad -exit -no_init scripts/views/check_liberty.tcl
# CHECK_LIBERTY may name several files, each judged on its own against
# the one timing of the block. CHECK_DATABASE, CHECK_SPEF and CHECK_SDC
# default to the hand-off's sources: the routed database, the corner's
# SPEF and the func mode's SDC. HANDOFF_TOP_SOURCE, HANDOFF_PARTITION_SOURCE
# and HANDOFF_OUTPUT are read as the writer reads them.
source flow/stages/handoff_common.tcl
suppress_message STA 1010

set views $::env(CHECK_LIBERTY)
set corner $::env(CHECK_CORNER)
set database [setting CHECK_DATABASE $top_source/6_final.odb]
set spef [setting CHECK_SPEF $output/${design}_$corner.spef]
set sdc [setting CHECK_SDC $output/constraints/${design}_func.sdc]

# External load on every output and allowed difference, in the library's
# units (pF, ns)
set load 0.010
set tolerance 0.020

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

puts "checking $views against $database at the $corner corner"
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL liberty $corner: $file is missing"
    exit 1
  }
}

# Read the Liberty file line by line into pins and arcs. write_timing_model
# puts every statement on a line of its own, and leaves the semicolon off
# the cell's area; a line of any other form stops the check.
proc read_model {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set text [regsub -all {/\*.*?\*/} $text {}]
  set groups {}
  set pins {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> kind argument]} {
      lappend groups [list $kind [string trim $argument { "}]]
      if {$kind in {pin pg_pin}} {
        set pin [lindex $groups end 1]
      } elseif {$kind eq "timing"} {
        set arc [dict create related {} type {} sense {} values {}]
      }
      continue
    }
    if {$line eq "\}"} {
      lassign [lindex $groups end] kind argument
      set groups [lrange $groups 0 end-1]
      if {$kind eq "timing"} {
        set arcs {}
        if {[dict exists $pins $pin arcs]} {
          set arcs [dict get $pins $pin arcs]
        }
        dict set pins $pin arcs [lappend arcs $arc]
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value]} {
      set value [string trim $value \"]
      set kind [lindex $groups end 0]
      if {$kind eq "pin"} {
        dict set pins $pin $name $value
      } elseif {$kind eq "timing" && $name eq "related_pin"} {
        dict set arc related $value
      } elseif {$kind eq "timing" && $name eq "timing_type"} {
        dict set arc type $value
      } elseif {$kind eq "timing" && $name eq "timing_sense"} {
        dict set arc sense $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      set table [lindex $groups end 0]
      if {[lindex $groups end-1 0] eq "timing"} {
        dict set arc values $table $name [lmap item [split [string trim $value { "}] ,] {string trim $item}]
      }
      continue
    }
    error "$file line $number is not read: $line"
  }
  if {[llength $groups]} {
    error "$file ends inside [lindex $groups end 0]"
  }
  return $pins
}

# Interpolate a table of total output capacitance linearly, beyond its
# ends along the nearest segment
proc look_up {index values capacitance} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1 || [llength $values] != [llength $index]} {
    error "a table of [llength $values] values on [llength $index] points"
  }
  for {set i 0} {$i < $last - 1 && $capacitance > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($capacitance - $x0) / ($x1 - $x0)}]
}

# Collect a Liberty's values at the load point: setup and hold by data
# edge, clock-to-output by output edge at the pin's capacitance plus the
# external load. What cannot be compared is listed.
proc model_values {pins} {
  set expected {}
  set unread {}
  dict for {pin entry} $pins {
    if {![dict exists $entry arcs]} {
      continue
    }
    foreach arc [dict get $entry arcs] {
      set type [dict get $arc type]
      set related [dict get $arc related]
      set values [dict get $arc values]
      if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
        foreach edge {rise fall} {
          if {![dict exists $values ${edge}_constraint values] || [dict exists $values ${edge}_constraint index_1]} {
            lappend unread "$pin $type $related, data $edge: no scalar value in the Liberty"
            continue
          }
          dict set expected [list $pin $related $type $edge] [lindex [dict get $values ${edge}_constraint values] 0]
        }
      } elseif {$type in {rising_edge falling_edge}} {
        if {![dict exists $entry capacitance]} {
          lappend unread "$pin: no capacitance in the Liberty"
          continue
        }
        set total [expr {[dict get $entry capacitance] + $::load}]
        foreach edge {rise fall} {
          if {![dict exists $values cell_$edge index_1] || ![dict exists $values cell_$edge values]} {
            lappend unread "$pin $type $related, data $edge: no delay table in the Liberty"
            continue
          }
          dict set expected [list $pin $related $type $edge] \
            [look_up [dict get $values cell_$edge index_1] [dict get $values cell_$edge values] $total]
        }
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        foreach edge {rise fall} {
          if {![dict exists $values cell_$edge values] || [dict exists $values cell_$edge index_1]} {
            lappend unread "$pin $type [dict get $arc sense], $edge: no scalar value in the Liberty"
            continue
          }
          dict set expected [list $pin [dict get $arc sense] $type $edge] [lindex [dict get $values cell_$edge values] 0]
        }
      } else {
        lappend unread "$pin $type $related: an arc of a kind that the check does not time"
      }
    }
  }
  return [list $expected $unread]
}

set models {}
set unreadable {}
foreach liberty $views {
  if {![file exists $liberty]} {
    dict set unreadable $liberty "$liberty is missing"
  } elseif {[catch {model_values [read_model $liberty]} values]} {
    dict set unreadable $liberty $values
  } else {
    dict set models $liberty $values
    puts "read [dict size [lindex $values 0]] arc values from $liberty"
  }
}

# Constrain the block as the Liberty was written, without the port
# budgets, drivers, loads, derates and uncertainty, which a timing model
# leaves to the chip's own constraints. Path delay bounds and multicycle
# paths go too, since a setup or hold arc cannot hold them; clocks, case
# analysis and false paths stay.
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set dropped {set_input_delay set_output_delay set_driving_cell set_load set_timing_derate set_clock_uncertainty
  set_max_delay set_min_delay set_multicycle_path}
set kept [lmap line [split $text \n] {
  expr {[lindex [split [string trim $line]] 0] in $dropped ? [continue] : $line}
}]
set bare [file tempfile bare_sdc view_check.sdc]
puts $bare [join $kept \n]
close $bare

foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $database
read_sdc $bare_sdc
file delete $bare_sdc
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set data_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports || [sta::port_direction $port] ne "input" ? [continue] : $port}
}]

# Set the load before the parasitics, since a load set after them is
# not timed until they are read again
set_load $load [all_outputs]
read_spef $spef
puts "timing with clocks $clocks propagated, [llength $data_inputs] data inputs and [llength [all_outputs]] outputs, $load pF on each output"

# Time every input and output of the block against one clock at a time,
# so that launch and capture are on that clock. A setup value is the
# data's delay from the port less its required time after the capture
# edge (the clock's latency less the register's setup time), the largest
# over the endpoints; hold is the reverse. The data leaves the port at a
# rising edge of the clock, and its delay is taken within one period of
# that edge, since a hold check may launch it one period later.
proc keep_largest {key value} {
  if {![dict exists $::measured $key] || $value > [dict get $::measured $key]} {
    dict set ::measured $key $value
  }
}
set measured {}
set unmatched {}
foreach clock $clocks {
  set_input_delay 0.0 -clock $clock $data_inputs
  set_output_delay 0.0 -clock $clock [all_outputs]
  set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach side {max min} check {setup hold} {
      foreach edge {rise fall} {
        foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$end is_unconstrained] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
            continue
          }
          if {![$end is_check]} {
            dict set unmatched "$name to [get_full_name [$end pin]]" 1
            continue
          }
          set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set delay [expr {$arrival - $period * floor($arrival / $period)}]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$check eq "setup" ? $delay - $latency + $margin : $latency + $margin - $delay}]
          keep_largest [list $name $clock ${check}_$clock_edge $edge] $value
        }
      }
    }
  }
  set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $time}]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach launch {rise fall} type {rising_edge falling_edge} launch_time $waveform {
      foreach edge {rise fall} {
        foreach end [sta::find_timing_paths -${launch}_from [get_clocks $clock] -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
          if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
            continue
          }
          keep_largest [list $name $clock $type $edge] [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch_time}]
        }
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
  puts "timed the ports against $clock"
}

# Each clock port's clock tree paths, the earliest and latest arrival of
# its clock at the register and macro clock pins
dict for {key value} [clock_tree_paths] {
  lassign $key port type sense edge
  dict set measured [list $port $sense $type $edge] $value
}
puts "timed [dict size $measured] arc values in the block"

# Compare both ways: an arc of the Liberty that the block does not time,
# or a path of the block that the Liberty lacks, fails as a difference does
set silent {}
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  if {![llength [dict filter $measured script {key value} {expr {[lindex $key 0] eq $name}}]]} {
    lappend silent $name
  }
}
puts "ports that the block times against no clock: [join [lsort -dictionary $silent] {, }]"
foreach path [dict keys $unmatched] {
  puts "FAIL combinational path $path, which the check does not compare"
}

set verdicts 0
foreach liberty $views {
  puts "== $liberty"
  if {[dict exists $unreadable $liberty]} {
    puts "FAIL liberty $corner $liberty: [dict get $unreadable $liberty]"
    incr verdicts
    continue
  }
  lassign [dict get $models $liberty] expected unread
  set failures [dict size $unmatched]
  set compared 0
  set worst 0.0
  set worst_key {}
  foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
    lassign $key pin clock type edge
    if {![dict exists $measured $key]} {
      fail "$pin $type $clock, data $edge: [format %.4f [dict get $expected $key]] ns in the Liberty, no such path in the block"
      continue
    }
    if {![dict exists $expected $key]} {
      fail "$pin $type $clock, data $edge: [format %.4f [dict get $measured $key]] ns in the block, no arc in the Liberty"
      continue
    }
    incr compared
    set difference [expr {[dict get $expected $key] - [dict get $measured $key]}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s %s %s, data %s: %.4f ns in the Liberty, %.4f ns in the block (%+.4f)" \
        $pin $type $clock $edge [dict get $expected $key] [dict get $measured $key] $difference]
    }
  }
  foreach item $unread {
    puts "not compared: $item"
  }
  if {$failures || !$compared} {
    puts "FAIL liberty $corner $liberty: $failures failures, $compared arc values compared"
    incr verdicts
    continue
  }
  puts [format "PASS liberty %s %s: %d arc values within %.3f ns, largest difference %+.4f ns at %s" \
    $corner $liberty $compared $tolerance $worst [join $worst_key { }]]
}
if {$verdicts} {
  exit 1
}
