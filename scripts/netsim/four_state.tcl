# Four-state simulation

source [file join [file dirname [info script]] common.tcl]

set selftest [expr {[lindex $argv 0] eq "--selftest"}]
set check "four-state"
set name four_state
if {$selftest} {
  set name four_state_selftest
}
set directory [file join $work $name]
file delete -force $directory
file mkdir $directory

set files [design_files $check design.json]

# Lose the reset of the AXI output queue in a copy of the line buffer,
# which leaves axis_tlast and axis_tuser unknown until the first image
if {$selftest} {
  set original rtl/bf_linebuf.sv
  set broken [file join $work broken bf_linebuf.sv]
  file mkdir [file dirname $broken]
  set text [join [lines_of $original] "\n"]
  if {[regsub -all {beat <= '0;} $text {beat <= 'x;} text] == 0} {
    verdict "$check self-test" 0 "no queue reset found to remove in $original"
  }
  set handle [open $broken w]
  puts -nonewline $handle $text
  close $handle
  note "removed the output queue's reset in $broken"
  set files [lreplace $files [lsearch -exact $files $original] [lsearch -exact $files $original] $broken]
}

# Compile and run in Icarus
set simulation [file join $directory simulation.vvp]
note "compiling [llength $files] RTL files with Icarus"
set log [file join $directory compile.log]
set status [run_logged 600 $log iverilog -g2012 -gsupported-assertions -o $simulation -s four_state_tb \
    {*}$files {*}$sram_models tb/cells/sg13g2_slgcp_1.v tb/netsim/four_state_tb.sv]
if {$status != 0 || ![file isfile $simulation]} {
  verdict $check 0 "Icarus did not compile the RTL (status $status), see $log"
}
note "running"
set log [file join $directory run.log]
set status [run_logged 1200 $log vvp -n $simulation]
note "ran in $elapsed s"
set result ""
set cycles ""
foreach line [lines_of $log] {
  regexp {^(\d+) core cycles} $line -> cycles
  if {[regexp {error:|unknown|is [xz]|core cycles|released} $line]} {
    puts "  [string trim $line]"
  }
  regexp {^FOUR-STATE (PASS|FAIL)} $line -> result
}
set passed [expr {$status == 0 && $result eq "PASS"}]
if {$result eq ""} {
  set detail "no verdict from the simulation (status $status), see $log"
} elseif {$passed} {
  set detail "axis_tvalid, axis_tlast, axis_tuser, apb_pready, apb_pslverr, irq and tap_tdo_en known from their resets on, $cycles core cycles"
} else {
  set detail "a control output unknown after reset, see $log"
}

if {$selftest} {
  note "run on the broken copy: $result"
  verdict "$check self-test" [expr {$result eq "FAIL"}] "the copy without the queue reset [expr {$passed ? "passed" : "failed as it must"}]"
}
verdict $check $passed $detail
