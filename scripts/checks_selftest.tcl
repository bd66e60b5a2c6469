# Placement checks on broken inputs

# Run from the project's root with tclsh:
#   CHECK_DATABASE=build/bf_part/3_4_place.odb tclsh scripts/checks_selftest.tcl
# Each case breaks a copy of the partition's placed database or its flow
# constraints, and the CI placement checks must then fail with the
# expected message.

set database $::env(CHECK_DATABASE)
set work build/bf_part/checks_selftest
file mkdir $work

# Write the broken constraints
set sdc_text [read [open constraints/bf_part/flow.sdc]]
set channel [open $work/unmatched.sdc w]
puts $channel $sdc_text
puts $channel "set_false_path -to \[get_ports no_such_port\]"
close $channel

# name, database edit, constraints, expected message
set cases {
  unmatched_constraint {} unmatched.sdc {constraint matches nothing: get_ports no_such_port}
  unconstrained_endpoint {
    set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    set flop [odb::dbInst_create $block $master selftest_unclocked]
    $flop setLocation 100000 100000
    $flop setPlacementStatus PLACED
    [$flop findITerm D] connect [[$block findBTerm smp_valid] getNet]
  } {} {check_setup: }
  unconnected_supply {
    foreach inst [$block getInsts] {
      if {![$inst isBlock]} {
        foreach term [$inst getITerms] {
          if {[[$term getMTerm] getSigType] eq "POWER"} {
            $term disconnect
            break
          }
        }
        break
      }
    }
  } {} {is unconnected}
  overlapping_macros {
    set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
  } {} {overlap}
}

set failures 0
foreach {name edit sdc expected} $cases {
  puts "== $name"
  set broken $work/$name.odb
  set script $work/$name.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "set block \[ord::get_db_block\]"
  puts $channel $edit
  puts $channel "write_db $broken"
  close $channel
  exec openroad -exit -no_init $script >& $work/$name.edit.log
  set environment [list LEVEL=bf_part NUM_THREADS=4 STAGE_INPUT=$broken]
  if {$sdc ne ""} {
    lappend environment CHECK_SDC=$work/$sdc
  }
  set status [catch {exec env {*}$environment openroad -exit -no_init -threads 4 flow/stages/checks.tcl >& $work/$name.log}]
  set log [read [open $work/$name.log]]
  if {$status && [string first $expected $log] >= 0} {
    puts "ok   the checks fail with '$expected'"
  } else {
    puts "FAIL the checks did not fail with '$expected' (see $work/$name.log)"
    incr failures
  }
}

if {$failures} {
  puts "CHECKS SELF TEST FAILED: $failures"
  exit 1
}
puts "CHECKS SELF TEST PASSED"
