# Clock network report

# Run from the project's root with openroad. LEVEL names the level,
# CLOCK_DATABASE the database and CORNER one of slow, fast or typ.
# CLOCK_SPEF, where given, is read for the wires; otherwise they are
# estimated from placement and the report says so.
set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(CLOCK_DATABASE)
source flow/$level/settings.tcl

proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

# Read the corner's libraries
if {![file exists $database]} {
  fail "no database $database"
}
switch $corner {
  slow {
    set libs $slow_libs
  }
  fast {
    set libs $fast_libs
  }
  typ {
    set libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C _slow.lib _typ.lib} $lib}]
  }
  default {
    fail "unknown corner $corner"
  }
}
foreach lib $libs {
  if {![file exists $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "no parasitics $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "clock report: $level, [file tail $database], $corner corner, wires $wires"

# Trace each clock's network from its port through buffers, inverters,
# delay cells and clock gates to the pins that end it
set block [ord::get_db_block]
proc passes_clock {master term} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return 1
  }
  return [expr {[regexp {^sg13g2_s?lgcp} $name] && [[$term getMTerm] getName] eq "CLK"}]
}

set clocks {}
foreach clock {clk pclk tck} {
  if {[$block findBTerm $clock] ne "NULL"} {
    lappend clocks $clock
  }
}
if {![llength $clocks]} {
  fail "no clock port found"
}

foreach clock $clocks {
  set cells [dict create]
  set ends [dict create]
  set end_pins {}
  set seen [dict create]
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[passes_clock $master $term]} {
        dict incr cells [$master getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[$master getName] ne "sg13g2_antennanp"} {
        dict incr ends [expr {[$master isBlock] ? "[$master getName] (macro)" : [$master getName]}]
        lappend end_pins "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  puts "$clock network cells:"
  set total 0
  foreach master [lsort [dict keys $cells]] {
    puts [format "  %-28s %6d" $master [dict get $cells $master]]
    incr total [dict get $cells $master]
  }
  puts [format "  %-28s %6d" total $total]
  puts "$clock network ends:"
  foreach master [lsort [dict keys $ends]] {
    puts [format "  %-40s %6d" $master [dict get $ends $master]]
  }

  # Insertion delay and skew over the registers that the clock's rising
  # edge times. A hardened block's clock pin is listed on its own, since
  # its registers stand behind the block's own tree.
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      puts [format "%s at block pin %s: %.3f ns" $clock [get_full_name $pin] [get_property $pin arrival_max_rise]]
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    puts "$clock times no register on its rising edge"
    continue
  }
  set arrivals {}
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock has no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    set slew [get_property $pin slew_max]
    if {$slew > 0.150} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  puts [format "%s insertion over %d register clock pins: min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $clock [llength $arrivals] $first [expr {$sum / [llength $arrivals]}] $last [expr {$last - $first}]]
  puts "  earliest $first_pin, latest $last_pin"
  puts [format "%s register clock pin slew: worst %.1f ps at %s, %d over 150 ps" $clock [expr {$worst_slew * 1e3}] $worst_pin $over]
}
puts "PASS clock report"
