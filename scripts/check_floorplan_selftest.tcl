# Floorplan check on broken inputs

# Run from the project's root with tclsh:
#   CHECK_DATABASE=build/bf_part/3_4_place.odb tclsh scripts/check_floorplan_selftest.tcl
# Each case breaks a copy of the partition's placed database, or its
# settings, and the check must then fail with the expected message.

set database $::env(CHECK_DATABASE)
set work build/bf_part/selftest
file mkdir $work

set cases {
  orientation {
    foreach inst [$block getInsts] {
      if {[$inst isBlock] && [string match u_raw0/* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
      }
    }
  }
  {is R0, the plan gives MX}

  pin_side {
    set pin [lindex [[$block findBTerm smp_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer 500000 0 500200 200
  }
  {pin smp_valid is at south}

  plain_flop {
    set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
    set inst [odb::dbInst_create $block $master selftest_plain_flop]
    $inst setLocation 100000 100000
    $inst setPlacementStatus PLACED
  }
  {selftest_plain_flop is a sg13g2_dfrbpq_1, not a scan flip-flop}
}

set failures 0
foreach {name edit expected} $cases {
  puts "case $name: breaking a copy"
  set script $work/$name.tcl
  set copy $work/$name.odb
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "set block \[ord::get_db_block\]"
  puts $channel $edit
  puts $channel "write_db $copy"
  close $channel
  exec openroad -exit -no_init $script >& $work/$name.edit.log
  if {[catch {exec env LEVEL=bf_part CHECK_DATABASE=$copy openroad -exit -no_init scripts/check_floorplan.tcl} output]} {
    if {[string first $expected $output] >= 0} {
      puts "case $name: the check failed as expected ($expected)"
    } else {
      incr failures
      puts "case $name: the check failed, but without '$expected'"
    }
  } else {
    incr failures
    puts "case $name: the check passed a broken database"
  }
}

puts "case routing_layers: settings with TopMetal1 in the partition"
set override $work/routing_layers.tcl
set channel [open $override w]
puts $channel "set max_routing_layer TopMetal1"
close $channel
if {[catch {exec env LEVEL=bf_part CHECK_DATABASE=$database CHECK_SETTINGS=$override openroad -exit -no_init scripts/check_floorplan.tcl} output]} {
  if {[string first "the plan gives Metal1 to Metal5" $output] >= 0} {
    puts "case routing_layers: the check failed as expected"
  } else {
    incr failures
    puts "case routing_layers: the check failed, but not on the routing layers"
  }
} else {
  incr failures
  puts "case routing_layers: the check passed broken settings"
}

if {$failures} {
  puts "SELFTEST FAILED: $failures cases"
  exit 1
}
puts "SELFTEST PASSED: every broken input was caught"
