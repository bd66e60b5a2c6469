# MBIST on the netlists

source [file join [file dirname [info script]] common.tcl]

set usage "usage: tclsh scripts/netsim/mbist_netlist.tcl \[--selftest\] TOP_NETLIST PARTITION_NETLIST"
set selftest 0
if {[lindex $argv 0] eq "--selftest"} {
  set selftest 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  puts $usage
  exit 2
}
set check "mbist netlist"
set top_netlist [netlist_of $check [lindex $argv 0] athwart_bf]
set partition_netlist [netlist_of $check [lindex $argv 1] bf_part]
set limit 20000
set name mbist_netlist
set runs {
  mbist {+test=mbist}
  trst {+test=trst}
  fault {+test=mbist +sram_fault=u_part2}
}

# Cut the partition's first fail flag in a copy, so that the fault run
# sees three of u_part2's four flags
if {$selftest} {
  set name mbist_netlist_selftest
  set broken [file join $work broken bf_part.v]
  file mkdir [file dirname $broken]
  set text [join [lines_of $partition_netlist] "\n"]
  if {![regsub {\.(Q|X|Y)\(bist_fail\[0\]\)} $text {.\1()} text]} {
    verdict "$check self-test" 0 "no driver of bist_fail\[0\] found in $partition_netlist"
  }
  set handle [open $broken w]
  puts -nonewline $handle $text
  close $handle
  note "cut bist_fail\[0\] in $broken"
  set partition_netlist $broken
  set runs {fault {+test=mbist +sram_fault=u_part2}}
}

# Build the project's testbench around the netlists and all 19 SRAM models
set binary [verilate $check $name athwart_bf_tb \
    [concat [cell_models $check] $sram_models $top_netlist $partition_netlist tb/athwart_bf_tb.sv]]

# Run side by side, each through a shell that writes its log, so that
# closing the pipe waits for the run and returns its status
note "running [join [dict keys $runs] {, }]"
set processes {}
dict for {run plusargs} $runs {
  set log [file join $work $name $run.log]
  set command [list timeout 3600 $binary +verilator+rand+reset+2 +verilator+seed+1 {*}$plusargs +period_ns=8.51]
  set handle [open |[list sh -c {exec "$@" > "$0" 2>&1} $log {*}$command] r]
  dict set processes $run $handle
}
set passed 1
set details {}
set bench_failed 0
dict for {run handle} $processes {
  set log [file join $work $name $run.log]
  set status [catch {close $handle}]
  set verdict ""
  set cycles ""
  set mbist_cycles ""
  set seconds "?"
  foreach line [lines_of $log] {
    regexp {walltime ([0-9.]+) s} $line -> seconds
    regexp {^BENCH (PASS|FAIL)} $line -> verdict
    regexp {^FIGURE cycles (\d+)} $line -> cycles
    regexp {^FIGURE mbist_cycles (\d+)} $line -> mbist_cycles
    if {[string match "BENCH FAIL*" $line] || [string match "*MBIST_STATUS*" $line]} {
      puts "  $run: [string trim $line]"
    }
  }
  set ok [expr {$status == 0 && $verdict eq "PASS"}]
  if {$verdict eq "FAIL"} {
    set bench_failed 1
  }
  set detail "$run [expr {$ok ? "BENCH PASS" : "failed"}]"
  if {$cycles ne ""} {
    append detail ", $cycles cycles in $seconds s"
  }
  if {$mbist_cycles ne ""} {
    append detail ", mbist_cycles $mbist_cycles"
    if {$mbist_cycles > $limit} {
      set ok 0
      append detail " (over $limit)"
    }
  } elseif {$run eq "mbist"} {
    set ok 0
    append detail ", no mbist_cycles"
  }
  if {$verdict eq ""} {
    append detail ", no verdict (status $status), see $log"
  }
  note $detail
  lappend details $detail
  set passed [expr {$passed && $ok}]
}

if {$selftest} {
  verdict "$check self-test" $bench_failed "the fault run on the copy with a cut fail flag [expr {$bench_failed ? "gave BENCH FAIL as it must" : "gave no BENCH FAIL"}]"
}
verdict $check $passed [join $details "; "]
