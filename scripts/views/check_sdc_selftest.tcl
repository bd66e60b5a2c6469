# SDC check on broken copies

# Run from the project's root with tclsh, after scripts/views/check_sdc.tcl
# has timed the func mode's own files into SELFTEST_WORK:
#   tclsh scripts/views/check_sdc_selftest.tcl
# Each case breaks a copy of the func mode's hand-off SDC, and the check
# must then fail with the expected line. HANDOFF_* settings pass on to
# the check.
source flow/stages/handoff_common.tcl
set work [setting SELFTEST_WORK $output/checks]
set original $output/constraints/${design}_func.sdc
file mkdir $work

set channel [open $original]
set text [read $channel]
close $channel

# Write a broken copy with one exact piece of text replaced
proc broken_copy {name from to} {
  set copy $::work/$name.sdc
  set changed [string map [list $from $to] $::text]
  if {$changed eq $::text} {
    error "$name: '$from' is not in $::original"
  }
  set channel [open $copy w]
  puts -nonewline $channel $changed
  close $channel
  return $copy
}

set cases {}
lappend cases uncertainty [broken_copy uncertainty "set_clock_uncertainty -setup 0.2500 clk\n" \
  "set_clock_uncertainty -setup 0.1000 clk\n"] "from the hand-off SDC"
set copy [broken_copy sample_budget "set_input_delay 3.4000 -clock \[get_clocks {clk}\] -max" \
  "set_input_delay 12.0000 -clock \[get_clocks {clk}\] -max"]
lappend cases sample_budget $copy "sample_data_in"

# Judge each copy against the func mode's own files, timed before
set failed 0
foreach {name copy expected} $cases {
  set status [catch {exec env CHECK_SDC_MODES=func CHECK_SDC=$copy CHECK_SDC_REUSE=1 SELFTEST_WORK=$work \
    tclsh scripts/views/check_sdc.tcl 2>@1} output]
  set channel [open $work/check_sdc_$name.log w]
  puts $channel $output
  close $channel
  if {$status && [regexp -line {^FAIL sdc func } $output] && [string first $expected $output] >= 0} {
    puts "ok   $name: FAIL with '$expected'"
  } else {
    incr failed
    puts "FAIL $name: should read FAIL with '$expected' (see $work/check_sdc_$name.log)"
  }
}
puts "sdc self-test: [expr {[llength $cases] / 3 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
