# Partition latency

source [file join [file dirname [info script]] common.tcl]

set usage "usage: tclsh scripts/netsim/latency.tcl \[--selftest\] \[PARTITION_NETLIST\]"
set selftest 0
if {[lindex $argv 0] eq "--selftest"} {
  set selftest 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] > 1 || ($selftest && [llength $argv] == 1)} {
  puts $usage
  exit 2
}
set check "partition latency"

# The partition's RTL, or its netlist
if {[llength $argv] == 1} {
  set name latency_netlist
  set sources [concat [cell_models $check] [list [netlist_of $check [lindex $argv 0] bf_part]]]
  set subject "netlist"
} else {
  set name latency_rtl
  set sources [concat [design_files $check designs/bf_part.json] tb/cells/sg13g2_slgcp_1.v]
  set subject "RTL"
}

# Register pix_valid twice at the port in a copy of bf_part, one cycle too many
if {$selftest} {
  set name latency_selftest
  set original rtl/bf_part.sv
  set broken [file join $work broken bf_part.sv]
  file mkdir [file dirname $broken]
  set text [join [lines_of $original] "\n"]
  set edits [regsub {(logic\s+pix_valid_q;)} $text "\\1\n  logic pix_valid_early;" text]
  incr edits [regsub {pix_valid_q <= pix_valid;} $text "pix_valid_early <= pix_valid;\n      pix_valid_q <= pix_valid_early;" text]
  if {$edits != 2} {
    verdict "$check self-test" 0 "the port register of pix_valid not found in $original"
  }
  set handle [open $broken w]
  puts -nonewline $handle $text
  close $handle
  note "added a pix_valid stage in $broken"
  set sources [lreplace $sources [lsearch -exact $sources $original] [lsearch -exact $sources $original] $broken]
}

# Build and measure. The self-test leaves out bf_part's own latency
# assertion, which would stop the run before the testbench reports.
set options {}
if {$selftest} {
  set options --no-assert
}
set binary [verilate $check $name latency_tb [concat $sources $sram_models tb/netsim/latency_tb.sv] $options]
set log [file join $work $name run.log]
note "issuing pixels to the $subject"
set status [run_logged 600 $log $binary +verilator+rand+reset+2 +verilator+seed+3]
note "ran in $elapsed s"
set result ""
set latency ""
foreach line [lines_of $log] {
  if {[regexp {^LATENCY (PASS|FAIL)} $line -> result]} {
    break
  }
  regexp {^FIGURE partition_latency_cycles (\d+)} $line -> latency
  puts "  $line"
}
set passed [expr {$status == 0 && $result eq "PASS"}]
if {$result eq ""} {
  set detail "no verdict from the simulation (status $status), see $log"
} else {
  set detail "pixel issue to registered partial sums takes $latency cycles on the $subject, at most 8 allowed"
}

if {$selftest} {
  verdict "$check self-test" [expr {$result eq "FAIL" && $latency eq "9"}] "the copy with an extra stage gave $latency cycles and [expr {$passed ? "passed" : "failed as it must"}]"
}
verdict $check $passed $detail
