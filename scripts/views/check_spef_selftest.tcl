# SPEF check on broken copies

# Run from the project's root with tclsh, after the hand-off views exist:
#   CHECK_SPEF="SLOW TYP FAST" CHECK_NETLIST=build/handoff/athwart_bf/athwart_bf.v tclsh scripts/views/check_spef_selftest.tcl
# Each case breaks the slow corner's file, and the check must then fail
# with the expected line. HANDOFF_* settings pass on to the check.
# SELFTEST_WORK holds the copies.
lassign $::env(CHECK_SPEF) slow typical fast
set work build/checks/views
if {[info exists ::env(SELFTEST_WORK)]} {
  set work $::env(SELFTEST_WORK)
}
file mkdir $work

# Run the check on three files and judge its verdict by an expected line
set failed 0
set count 0
proc expect {name files expected} {
  incr ::count
  set status [catch {exec env CHECK_SPEF=$files sta -no_init -exit scripts/views/check_spef.tcl 2>@1} output]
  set channel [open $::work/check_spef_$name.log w]
  puts $channel $output
  close $channel
  if {$status && [regexp -line {^FAIL spef: } $output] && [string first $expected $output] >= 0} {
    puts "ok   $name: FAIL with '$expected'"
  } else {
    incr ::failed
    puts "FAIL $name: should read FAIL with '$expected' (see $::work/check_spef_$name.log)"
  }
}

# Drop the parasitics of the first net that has a load
set channel [open $slow]
set text [read $channel]
close $channel
set start [string first "\n*D_NET " $text]
while {$start >= 0} {
  set end [string first "\n*END\n" $text $start]
  set section [string range $text $start [expr {$end + 5}]]
  if {[regexp {\n\*[IP] \S+ O} $section] && [regexp {\n\*[IP] \S+ I} $section]} {
    break
  }
  set start [string first "\n*D_NET " $text $end]
}
if {$start < 0} {
  puts "FAIL missing_net: no net with a driver and a load in $slow"
  exit 1
}
regexp {^\n\*D_NET (\S+)} $section -> dropped
set copy $work/missing_net.spef
set channel [open $copy w]
puts -nonewline $channel [string replace $text [expr {$start + 1}] [expr {$end + 5}]]
close $channel
unset text
puts "== missing_net: $copy without net $dropped"
expect missing_net [list $copy $typical $fast] "loads and has no parasitics"
file delete $copy

puts "== unscaled: the typical SPEF as the slow corner's"
expect unscaled [list $typical $typical $fast] "1.12 expected"

puts "spef self-test: [expr {$count - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
