# Abstract antenna areas on broken inputs

# Run from the project's root with tclsh:
#   tclsh scripts/abstract_antenna_selftest.tcl build/bf_part/6_final.odb WORK_FOLDER
# Each case breaks a copy of the routed partition, and the generator must
# then stop with the expected message and leave no LEF.

lassign $argv database work
if {$database eq "" || $work eq ""} {
  puts "usage: tclsh scripts/abstract_antenna_selftest.tcl DATABASE WORK_FOLDER"
  exit 2
}
file mkdir $work

set cases {
  unconnected_input {
    foreach iterm [[[$block findBTerm smp_valid] getNet] getITerms] {
      $iterm disconnect
    }
  }
  {input pin smp_valid reaches no gate inside the block}

  undriven_output {
    foreach iterm [[[$block findBTerm {bist_fail[0]}] getNet] getITerms] {
      $iterm disconnect
    }
  }
  {output pin bist_fail[0] has 0 drivers inside the block}

  unrouted_input {
    odb::dbWire_destroy [[[$block findBTerm {cmp_data[20]}] getNet] getWire]
  }
  {pin cmp_data[20]: net cmp_data[20] has no routed wire}

  missing_pin {
    odb::dbBTerm_destroy [$block findBTerm {bist_addr[0]}]
  }
  {the abstract's pin bist_addr[0] is not a signal pin of bf_part}
}

# Write the abstract of the unbroken partition
puts "writing the plain abstract of $database"
set plain_lef $work/plain.lef
set script $work/plain.tcl
set channel [open $script w]
puts $channel "read_db $database"
puts $channel "write_abstract_lef -bloat_occupied_layers $plain_lef"
close $channel
exec openroad -exit -no_init $script >& $work/plain.log

# Check that the unbroken partition passes
set failures 0
set lef $work/unbroken.lef
file delete $lef
puts "case unbroken: generating"
if {[catch {exec openroad -python -exit -no_init flow/stages/abstract_antenna.py $database $plain_lef $lef 2>@1} output]} {
  incr failures
  puts "case unbroken: the generator failed on the routed partition"
  puts $output
} else {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set pins 0
  set unmodelled {}
  foreach block [lrange [split [string map [list "\n  PIN " \x01] $text] \x01] 1 end] {
    if {![string match "*USE SIGNAL ;*" $block]} {
      continue
    }
    incr pins
    set pin [lindex $block 0]
    if {[string match "*DIRECTION INPUT ;*" $block] && ![string match "*ANTENNAGATEAREA *" $block]} {
      lappend unmodelled $pin
    }
    if {[string match "*DIRECTION OUTPUT ;*" $block] && ![string match "*ANTENNADIFFAREA *" $block]} {
      lappend unmodelled $pin
    }
  }
  set zeros [regexp -all {ANTENNA[A-Z]+ 0\.0000 } $text]
  if {$pins == 0 || [llength $unmodelled] > 0 || $zeros > 0} {
    incr failures
    puts "case unbroken: $pins signal pins, [llength $unmodelled] without their area ([lrange $unmodelled 0 2]), $zeros zero areas"
  } else {
    puts "case unbroken: every input of $pins signal pins has its gate area and every output its diffusion area"
  }
}

# Break a copy for each case
foreach {name edit expected} $cases {
  puts "case $name: breaking a copy"
  set script $work/$name.tcl
  set copy $work/$name.odb
  set lef $work/$name.lef
  file delete $lef
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "set block \[ord::get_db_block\]"
  puts $channel $edit
  puts $channel "write_db $copy"
  close $channel
  exec openroad -exit -no_init $script >& $work/$name.edit.log
  if {[catch {exec openroad -python -exit -no_init flow/stages/abstract_antenna.py $copy $plain_lef $lef 2>@1} output]} {
    if {[string first $expected $output] < 0} {
      incr failures
      puts "case $name: the generator failed, but without '$expected'"
      puts $output
    } elseif {[file exists $lef]} {
      incr failures
      puts "case $name: the generator failed, but left $lef"
    } else {
      puts "case $name: the generator failed as expected ($expected)"
    }
  } else {
    incr failures
    puts "case $name: the generator wrote $lef from a broken database"
  }
  file delete $copy
}

if {$failures > 0} {
  puts "abstract antenna self-test: FAIL ($failures cases)"
  exit 1
}
puts "abstract antenna self-test: PASS"
