# Flat timing on broken inputs

# Run from the project's root with tclsh, with FLAT_TOP and FLAT_PARTITION
# as for scripts/flat_timing.tcl if the final views stand elsewhere:
#   tclsh scripts/flat_timing_selftest.tcl
# The run must fail without a level's SPEF, without one loaded net of the
# partition's SPEF, and on constraints that break one setup and one hold
# path by far more than the design's own slack.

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

set partition_stem [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "build/bf_part/6_final"}]
set configuration [expr {[info exists ::env(FLAT_CONFIG)] ? $::env(FLAT_CONFIG) : "signoff/athwart_bf.toml"}]

puts "== missing_spef: the partition's SPEF is left out"
file copy -force $partition_stem.v $work/partition.v
lassign [run_flat func slow [list FLAT_PARTITION=$work/partition]] status output
if {$status && [string match "*FAIL flat timing func slow: $work/partition.spef is missing*" $output]} {
  puts "ok   missing_spef: the run fails on the missing SPEF"
} else {
  incr failures
  puts "FAIL missing_spef: the run did not fail on the missing SPEF"
}

puts "== missing_net: a net inside the partition, with a load, is left out of its SPEF"
set spef [expr {[file exists ${partition_stem}_slow.spef] ? "${partition_stem}_slow.spef" : "$partition_stem.spef"}]
set channel [open $spef]
set text [read $channel]
close $channel
set names {}
set map_start [string first "\n*NAME_MAP\n" $text]
if {$map_start >= 0} {
  set map_end [string first "\n\n" $text [expr {$map_start + 11}]]
  foreach line [split [string range $text [expr {$map_start + 11}] $map_end] \n] {
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    }
  }
}
set removed ""
set start [string first "\n*D_NET " $text]
while {$start >= 0 && $removed eq ""} {
  set end [string first "\n*END\n" $text $start]
  set block [string range $text $start [expr {$end + 5}]]
  set driver ""
  set loads 0
  foreach line [split $block \n] {
    if {[regexp {^\*I (\S+):(\S+) O} $line -> inst pin]} {
      set inst [expr {[dict exists $names $inst] ? [dict get $names $inst] : $inst}]
      if {[regexp {^\w+$} $inst]} {
        set driver $inst/$pin
      }
    } elseif {[regexp {^\*I \S+ I} $line]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads} {
    set removed $driver
    set text [string replace $text $start [expr {$end + 5}]]
  } else {
    set start [string first "\n*D_NET " $text [expr {$end + 5}]]
  }
}
if {$removed eq ""} {
  puts "FAIL missing_net: no net with a cell driver and a load found in $spef"
  exit 1
}
set channel [open $work/cut.spef w]
puts -nonewline $channel $text
close $channel
file copy -force $partition_stem.v $work/cut.v
lassign [run_flat func slow [list FLAT_PARTITION=$work/cut]] status output
set copies {}
regexp -line {^annotated the top with \S+, and (.*) with \S+$} $output -> copies
set listed 0
foreach copy $copies {
  if {[string match "*no parasitics: $copy/$removed (unannotated,*" $output]} {
    incr listed
  }
}
if {$status && [string match "*FAIL flat timing func slow parasitics:*" $output] && [llength $copies] && $listed == [llength $copies]} {
  puts "ok   missing_net: the run fails and lists $removed in each of [llength $copies] copies"
} else {
  incr failures
  puts "FAIL missing_net: the run did not fail on the net of $removed left out of the SPEF"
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
set channel [open $configuration]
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
