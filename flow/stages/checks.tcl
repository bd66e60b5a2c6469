# Placement checks for CI

source flow/stages/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Record every object query in the constraints that matches nothing. A
# pattern list is split, so one unmatched name among several is caught.
set unmatched {}
proc checked_query {command arguments} {
  set flags {}
  set patterns {}
  set takes_value 0
  foreach argument $arguments {
    if {$takes_value} {
      lappend flags $argument
      set takes_value 0
    } elseif {[string match -* $argument]} {
      lappend flags $argument
      set takes_value [expr {$argument in {-filter -of_objects -hsc}}]
    } else {
      lappend patterns {*}$argument
    }
  }
  if {"-quiet" ni $flags} {
    foreach pattern $patterns {
      if {[llength [::sta::$command -quiet {*}$flags $pattern]] == 0} {
        lappend ::unmatched "$command $pattern"
      }
    }
  }
  return [::sta::$command {*}$arguments]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  proc ::$command {args} "checked_query $command \$args"
}

puts "== constraints"

# Take another SDC when the self test asks for one
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
read_sdc $sdc_file
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}
puts "[llength $unmatched] unmatched queries"

puts "== unconstrained endpoints"
set report [file rootname $::env(STAGE_INPUT)]_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[string match Warning:* $line]} {
    fail "check_setup: [string range $line 9 end] (see $report)"
  }
}
puts "check_setup written to $report"

puts "== macros"
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set manufacturing_grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set symmetric [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY]}]
  if {[$inst getOrient] ni {R0 MX MY R180} || (!$symmetric && [$inst getOrient] ne "R0")} {
    fail "macro $name has orientation [$inst getOrient], which its LEF does not allow"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

puts "== supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      }
    }
  }
}
puts "$unconnected unconnected supply pins"

# Judge only the grid's own shapes and the macros until the cells are legal
set legal 1
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  if {![[$inst getMaster] isBlock] && (($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height)} {
    set legal 0
    break
  }
}
set mode [expr {$legal ? {} : {-floorplanning}}]
puts "supply connectivity checked [expr {$legal ? {with} : {without}}] the cells"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$mode} message]} {
    fail "supply net [$net getName]: $message"
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no block pin"
  }
}

if {[llength $failures]} {
  puts "CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "CHECKS PASSED"
