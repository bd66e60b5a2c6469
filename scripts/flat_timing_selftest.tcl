# Flat timing on broken inputs

# Run from the project's root with tclsh, with FLAT_TOP and FLAT_PARTITION
# as for scripts/flat_timing.tcl if the final views stand elsewhere:
#   tclsh scripts/flat_timing_selftest.tcl
# The run must fail without a level's SPEF, and on constraints that break
# one setup and one hold path by far more than the design's own slack.

set work build/flat_timing/selftest
file mkdir $work
set failures 0

# Run one mode and corner and return its exit status and output
proc run_flat {mode corner settings} {
  set status [catch {exec env MODE=$mode CORNER=$corner {*}$settings sta -no_init -exit scripts/flat_timing.tcl 2>@1} output]
  return [list $status $output]
}

# Read the setup and hold WNS that a run printed
proc slacks {output} {
  set found {}
  foreach {line check wns} [regexp -all -inline -line {^(?:PASS|FAIL) flat timing \S+ \S+ (setup|hold): WNS ([-0-9.]+) ns} $output] {
    dict set found $check $wns
  }
  return $found
}

puts "== missing_spef: the partition's SPEF is left out"
file copy -force [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "build/bf_part/6_final"}].v $work/partition.v
lassign [run_flat func slow [list FLAT_PARTITION=$work/partition]] status output
if {$status && [string match "*FAIL flat timing func slow: $work/partition.spef is missing*" $output]} {
  puts "ok   missing_spef: the run fails on the missing SPEF"
} else {
  incr failures
  puts "FAIL missing_spef: the run did not fail on the missing SPEF"
}

puts "== baseline: func at the slow corner"
lassign [run_flat func slow {}] status output
set baseline [slacks $output]
puts [join [regexp -all -inline -line {^(?:PASS|FAIL) flat timing .*$} $output] \n]
if {[dict size $baseline] != 2} {
  puts "FAIL baseline: no setup and hold figures"
  puts [lindex [split $output \n] end]
  exit 1
}

puts "== broken_paths: a sample input bounded far below its input delay, another held far above it"
set channel [open $work/broken.sdc w]
puts $channel "set_max_delay -30.0 -from \[get_ports smp_valid\]"
puts $channel "set_min_delay 30.0 -from \[get_ports smp_first\]"
close $channel
set channel [open signoff/athwart_bf.toml]
set text [read $channel]
close $channel
set channel [open $work/athwart_bf.toml w]
puts $channel [regsub {(name = "func"\s*\nsdc = \[[^\]]*)\]} $text "\\1, \"$work/broken.sdc\"\]"]
close $channel
lassign [run_flat func slow [list FLAT_CONFIG=$work/athwart_bf.toml]] status output
set broken [slacks $output]
puts [join [regexp -all -inline -line {^(?:PASS|FAIL) flat timing .*$} $output] \n]
foreach check {setup hold} {
  if {$status && [dict exists $broken $check] && [dict get $broken $check] < [dict get $baseline $check] - 10.0
      && [string match "*FAIL flat timing func slow $check:*" $output]} {
    puts "ok   broken_paths: $check fails at [dict get $broken $check] ns, against [dict get $baseline $check] ns unbroken"
  } else {
    incr failures
    puts "FAIL broken_paths: $check should fail well below the unbroken [dict get $baseline $check] ns"
  }
}

if {$failures} {
  puts "SELFTEST FAILED: $failures cases"
  exit 1
}
puts "SELFTEST PASSED: every broken input was caught"
