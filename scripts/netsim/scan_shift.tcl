# Scan shift simulation

source [file join [file dirname [info script]] common.tcl]

set usage "usage: tclsh scripts/netsim/scan_shift.tcl \[--selftest\] bf_part NETLIST | athwart_bf NETLIST PARTITION_NETLIST"
set selftest 0
if {[lindex $argv 0] eq "--selftest"} {
  set selftest 1
  set argv [lrange $argv 1 end]
}
lassign $argv level netlist partition_netlist
set check "scan shift $level"
if {$level eq "bf_part" && [llength $argv] == 2} {
  set chains 4
  set netlists [list [netlist_of $check $netlist bf_part]]
} elseif {$level eq "athwart_bf" && [llength $argv] == 3} {
  set chains 16
  set netlists [list [netlist_of $check $netlist athwart_bf] [netlist_of $check $partition_netlist bf_part]]
} else {
  puts $usage
  exit 2
}
set name scan_$level

# Cut the chain at the first scan input of the first netlist in a copy
if {$selftest} {
  set name scan_${level}_selftest
  set broken [file join $work broken $level.v]
  file mkdir [file dirname $broken]
  set text [join [lines_of [lindex $netlists 0]] "\n"]
  if {![regsub {\.SCD\([^)]*\)} $text {.SCD(1'b0)} text]} {
    verdict "$check self-test" 0 "no scan input found to cut in [lindex $netlists 0]"
  }
  set handle [open $broken w]
  puts -nonewline $handle $text
  close $handle
  note "cut one chain in $broken"
  set netlists [lreplace $netlists 0 0 $broken]
}

# Build and shift
set binary [verilate $check $name scan_shift_tb \
    [concat [cell_models $check] tb/netsim/sram_stubs.sv $netlists tb/netsim/scan_shift_tb.sv] \
    [list -GCHAINS=$chains]]
set log [file join $work $name run.log]
note "shifting through $chains chains"
set status [run_logged 1800 $log $binary +verilator+rand+reset+2 +verilator+seed+7]
note "ran in $elapsed s"
set lengths {}
set result ""
foreach line [lines_of $log] {
  if {[regexp {^chain (\d+): length (\d+)} $line -> chain length]} {
    lappend lengths $length
  }
  if {[regexp {^chain \d+:} $line]} {
    puts "  $line"
  }
  if {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> result]} {
    break
  }
}

# Count the scan flip-flops, the partition's four times at the top. A
# flip-flop on the falling edge adds no shift cycle, so the chains can hold
# fewer cycles than flip-flops.
set copies [lrange {1 4} 0 [llength $netlists]-1]
set flops 0
foreach netlist $netlists count $copies {
  set text [join [lines_of $netlist] "\n"]
  incr flops [expr {$count * [regexp -all -line {^\s*sg13g2_sdf\w+\s} $text]}]
}

# Chains must pass, all of them, and stay within 3% of each other at the top
set passed [expr {$status == 0 && $result eq "PASS" && [llength $lengths] == $chains}]
if {$passed} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  note "[tcl::mathop::+ {*}$lengths] shift cycles in all chains, $flops scan flip-flops in the netlists"
  set detail [format "%d chains of %d to %d cycles (spread %.1f%%), pattern unchanged at every scan_out" $chains $shortest $longest $spread]
  if {$chains == 16 && $spread > 3.0} {
    set passed 0
    append detail ", spread over 3%"
  }
} elseif {$result eq ""} {
  set detail "no verdict from the simulation (status $status), see $log"
} else {
  set detail "[expr {$chains - [llength $lengths]}] of $chains chains broken, see $log"
}

if {$selftest} {
  note "run on the cut copy: [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  verdict "$check self-test" [expr {!$passed && $result eq "FAIL"}] "the cut copy [expr {$passed ? "passed" : "failed as it must"}]"
}
verdict $check $passed $detail
