# Latency delay buffers sized down for power
#
# The tree builder balances the SRAMs' and clock gates' branches against
# the registers with delay buffers of its root buffer, buf_16. In build
# C2's partition its 101 delay buffers took 2.239 mW of the 25.225 at the
# workload (run record 19), and a buf_4 in a chain of buf_4 cells delays
# about as much as a buf_16 in a chain of buf_16 cells, for a quarter of
# the power. Each delay buffer, the one nearest the sinks first, takes the
# first of the given cells that keeps every clock pin that its input net
# reaches within the given tolerance of its arrival before this step: its
# latest arrival (slow corner) and its earliest (fast corner), rising and
# falling. A tolerance checked against the arrivals before the step, not
# step by step, bounds what a chain of resized cells adds up to. The
# last-fix stage sources this inside its incremental routing, so that the
# reroute takes the nets of the resized cells, and repairs setup and hold
# after it.

# The clock pins of registers, macros and clock gates that a clock net
# reaches through buffers, inverters and clock gates
proc delay_buffer_sinks {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      set cell [sta::find_liberty_cell $master]
      set name [string map {\\ {}} [$inst getName]/[[$term getMTerm] getName]]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter] || [string match *lgcp* $master])} {
        if {[string match *lgcp* $master]} {
          lappend found $name
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $name
      }
    }
  }
  return $found
}

proc delay_buffer_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins $name]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return $arrivals
}

proc delay_buffer_shift {before after} {
  set worst 0.0
  foreach a $before b $after {
    if {$a eq "" || $b eq "" || $a eq "INF" || $b eq "INF" || $a eq "-INF" || $b eq "-INF"} {
      continue
    }
    set worst [expr {max($worst, abs($b - $a))}]
  }
  return $worst
}

proc size_delay_buffers {cells tolerance} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)delaybuf_\d+} [$inst getName]]} {
      lappend buffers $inst
    }
  }

  # Nearest the sinks first: fewest clock pins behind the output
  set ordered {}
  foreach inst $buffers {
    set output ""
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      } elseif {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$output eq "" || $output eq "NULL" || $input eq "" || $input eq "NULL"} {
      continue
    }
    lappend ordered [list $inst [llength [delay_buffer_sinks $output]] [delay_buffer_sinks $input]]
  }
  set ordered [lsort -integer -index 1 $ordered]

  # Every clock pin that any delay buffer's input net reaches, with its
  # arrivals before this step
  set all_pins [dict create]
  foreach entry $ordered {
    foreach name [lindex $entry 2] {
      dict set all_pins $name 1
    }
  }
  set baseline [dict create]
  foreach name [dict keys $all_pins] {
    dict set baseline $name [delay_buffer_arrivals [list $name]]
  }

  set sized 0
  set counts [dict create]
  foreach entry $ordered {
    lassign $entry inst count pins
    set name [$inst getName]
    set current [[$inst getMaster] getName]
    set before [concat {*}[lmap pin $pins {dict get $baseline $pin}]]
    set chosen $current
    foreach cell $cells {
      if {$cell eq $current} {
        break
      }
      replace_cell [get_cells $name] $cell
      set shift [delay_buffer_shift $before [delay_buffer_arrivals $pins]]
      if {$shift <= $tolerance} {
        set chosen $cell
        break
      }
      replace_cell [get_cells $name] $current
    }
    if {$chosen ne $current} {
      incr sized
      puts [format "%s: %s to %s, %d clock pins behind its driver within %.4f ns" $name $current $chosen [llength $pins] $shift]
    } else {
      puts [format "%s: kept %s, %d clock pins behind its driver" $name $current [llength $pins]]
    }
    dict incr counts $chosen
  }

  # The arrivals of every clock pin after the step against before
  set worst [delay_buffer_shift [concat {*}[dict values $baseline]] \
    [delay_buffer_arrivals [dict keys $baseline]]]
  puts [format "%d of %d delay buffers sized down (%s), clock pins behind them within %.4f ns of their arrivals" \
    $sized [llength $ordered] [join [lmap {cell n} $counts {list $cell $n}] ", "] $worst]
}
