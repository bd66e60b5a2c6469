# Scan shift simulation

source [file join [file dirname [info script]] common.tcl]

set usage "usage: tclsh scripts/netsim/scan_shift.tcl \[--selftest\] \[--chains CHAIN_FILE\] bf_part NETLIST | athwart_bf NETLIST PARTITION_NETLIST"
set selftest 0
if {[lindex $argv 0] eq "--selftest"} {
  set selftest 1
  set argv [lrange $argv 1 end]
}
set chain_file ""
if {[lindex $argv 0] eq "--chains"} {
  set chain_file [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
lassign $argv level netlist partition_netlist
set check "scan shift $level"
if {$level eq "bf_part" && [llength $argv] == 2} {
  set chains 4
  set netlists [list [netlist_of $check $netlist bf_part]]
  set dut bench.g_partition.dut
} elseif {$level eq "athwart_bf" && [llength $argv] == 3} {
  set chains 16
  set netlists [list [netlist_of $check $netlist athwart_bf] [netlist_of $check $partition_netlist bf_part]]
  set dut bench.g_top.dut
} else {
  puts $usage
  exit 2
}

# The hand-off chain file of the level, unless another is named
if {$chain_file eq ""} {
  set chain_file [file join build handoff chains $level.chains]
}
note "chain file $chain_file"
require_file $check $chain_file

# Read a chain file into a dict: design, chain count, and per chain its
# length, flip-flop and latch counts and cells. Lines that the format does
# not know are errors, so that a damaged file never passes.
proc read_chains {path} {
  set file {design "" chains 0 order {}}
  set number 0
  foreach line [lines_of $path] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    set record [lindex $fields 0]
    switch -- $record {
      design - chains {
        dict set file $record [lindex $fields 1]
      }
      source - pin - clock - reset - segment {
      }
      chain {
        if {[llength $fields] != 7 || ![string is digit [join [lreplace $fields 0 3] ""]]} {
          error "$path line $number: a chain record has 7 fields, the last three numbers"
        }
        lassign $fields - chain scan_in scan_out length flops latches
        dict lappend file order $chain
        dict set file chain $chain [dict create scan_in $scan_in scan_out $scan_out length $length \
            flops $flops latches $latches]
        set cells($chain) {}
      }
      cell {
        if {[llength $fields] != 9} {
          error "$path line $number: a cell record has 9 fields"
        }
        lassign $fields - chain position cycle block kind clock edge instance
        if {![string is digit -strict $position] || ![string is digit -strict $cycle]} {
          error "$path line $number: position and cycle must be numbers"
        }
        if {![info exists cells($chain)]} {
          error "$path line $number: cell of chain $chain before its chain record"
        }
        lappend cells($chain) [list $position $cycle $block $kind $clock $edge $instance]
      }
      default {
        error "$path line $number: unknown record '$record'"
      }
    }
  }
  foreach chain [array names cells] {
    dict set file chain $chain cells $cells($chain)
  }
  return $file
}

if {[catch {read_chains $chain_file} definition]} {
  verdict $check 0 $definition
}

# Hold the file to its own rules. Times count half periods of the shift
# clock with rising edges at even times, and scan_in changes after a
# falling edge.
proc file_faults {definition level chains} {
  set faults {}
  if {[dict get $definition design] ne $level} {
    lappend faults "the file describes [dict get $definition design], not $level"
  }
  if {[dict get $definition chains] != $chains || [dict get $definition order] ne [lsearch -all [lrepeat $chains x] x]} {
    lappend faults "the file does not list chains 0 to [expr {$chains - 1}] in order"
    return $faults
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set entry [dict get $definition chain $chain]
    if {[dict get $entry scan_in] ne "scan_in\[$chain\]" || [dict get $entry scan_out] ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    set time -1
    set expected 0
    set flops 0
    set latches 0
    set previous ""
    set latch_seen 0
    foreach cell [dict get $entry cells] {
      lassign $cell position cycle block kind clock edge instance
      if {$position != $expected} {
        lappend faults "chain $chain lists position $position where $expected is due"
        break
      }
      incr expected
      switch -- "$kind $edge" {
        "flop rise" {
          set time [expr {$time + 1 + ($time + 1) % 2}]
          incr flops
        }
        "flop fall" {
          set time [expr {$time + 1 + $time % 2}]
          incr flops
        }
        "latch low" {
          set time [expr {$time + ($time + 1) % 2}]
          incr latches
        }
        "latch high" {
          set time [expr {$time + $time % 2}]
          incr latches
        }
        default {
          lappend faults "chain $chain position $position: unknown kind or edge '$kind $edge'"
          continue
        }
      }
      if {$cycle != $time / 2 + 1} {
        lappend faults "chain $chain position $position: cycle $cycle, the edges give [expr {$time / 2 + 1}]"
      }
      if {$kind eq "latch"} {
        set latch_seen 1
        continue
      }
      # Between two trees a lockup latch is due where both registers take
      # their data at the same edge; between a rising and a falling edge
      # the half period is the lockup
      if {$previous ne "" && [lrange $previous 0 1] ne [list $block $clock] && [lindex $previous 2] eq $edge && !$latch_seen} {
        lappend faults "chain $chain position $position: no lockup latch between trees [join [lrange $previous 0 1] /] and $block/$clock at the $edge edge"
      }
      set previous [list $block $clock $edge]
      set latch_seen 0
    }
    if {$flops != [dict get $entry flops] || $latches != [dict get $entry latches]} {
      lappend faults "chain $chain states [dict get $entry flops] flip-flops and [dict get $entry latches] latches, its cells $flops and $latches"
    }
    if {[dict get $entry length] != $time / 2 + 1} {
      lappend faults "chain $chain states length [dict get $entry length], its cells give [expr {$time / 2 + 1}]"
    }
  }
  return $faults
}

# Swap two neighbouring flip-flops of chain 1 and add one cycle to the
# stated length of chain 2, in a copy of the chain file
if {$selftest} {
  set lines [lines_of $chain_file]
  set swapped ""
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set this [regexp -all -inline {\S+} [lindex $lines $index]]
    set next [regexp -all -inline {\S+} [lindex $lines $index+1]]
    if {[lindex $this 0] eq "cell" && [lindex $this 1] == 1 && [lindex $this 2] >= 100 && [lindex $next 0] eq "cell"
        && [lindex $next 1] == 1 && [lrange $this 4 7] eq [lrange $next 4 7] && [lindex $this 5] eq "flop"} {
      lset lines $index [join [lreplace $this 8 8 [lindex $next 8]] " "]
      lset lines $index+1 [join [lreplace $next 8 8 [lindex $this 8]] " "]
      set swapped "[lindex $this 8] and [lindex $next 8]"
      break
    }
  }
  set lengthened ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set fields [regexp -all -inline {\S+} [lindex $lines $index]]
    if {[lindex $fields 0] eq "chain" && [lindex $fields 1] == 2} {
      lset fields 4 [expr {[lindex $fields 4] + 1}]
      lset lines $index [join $fields " "]
      set lengthened [lindex $fields 4]
    }
  }
  if {$swapped eq "" || $lengthened eq ""} {
    verdict "$check self-test" 0 "no neighbouring flip-flops in chain 1 or no chain 2 to break in $chain_file"
  }
  set broken_chains [file join $work broken [file tail $chain_file]]
  file mkdir [file dirname $broken_chains]
  set handle [open $broken_chains w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  note "swapped $swapped in chain 1 and stated length $lengthened for chain 2 in $broken_chains"
}

# Cut the chain at the first scan input of the first netlist in a copy
proc cut_netlist {check level netlist} {
  global work
  set broken [file join $work broken $level.v]
  file mkdir [file dirname $broken]
  set text [join [lines_of $netlist] "\n"]
  if {![regsub {\.SCD\([^)]*\)} $text {.SCD(1'b0)} text]} {
    verdict "$check self-test" 0 "no scan input found to cut in $netlist"
  }
  set handle [open $broken w]
  puts -nonewline $handle $text
  close $handle
  note "cut one chain in $broken"
  return $broken
}

# Write the probe around the testbench. Once the longest chain has filled,
# it reads every cell of the file 1 ns after each falling edge for 64
# cycles, when scan_in has just taken its new bit. A cell of cycle c must
# then hold the bit that scan_in took c cycles earlier.
proc write_probe {path definition chains dut} {
  set samples 64
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {max($first, [dict get $definition chain $chain length] + 1)}]
  }
  set text "// Scan chain order probe\n\nmodule scan_order_tb;\n  timeunit 1ns;\n  timeprecision 1ps;\n\n"
  append text "  scan_shift_tb #(.CHAINS($chains)) bench ();\n\n"
  append text "  localparam int FIRST = $first;\n  localparam int SAMPLES = $samples;\n"
  append text "  int shift = 0;\n  int samples = 0;\n  int misaligned = 0;\n"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $definition chain $chain cells]
    set count [llength $cells]
    append text "\n  // chain $chain\n"
    append text "  wire \[$count-1:0\] state_$chain;\n"
    append text "  int wrong_$chain = 0;\n  int first_$chain = -1;\n"
    set cycles {}
    foreach cell $cells {
      lassign $cell position cycle block kind clock edge instance
      set scope $dut
      if {[string match u_part* $block]} {
        append scope .$block
      }
      if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $instance]} {
        set reference $instance
      } else {
        set reference "\\$instance "
      }
      append text "  assign state_$chain\[$position\] = $scope.$reference.Q;\n"
      lappend cycles $cycle
    }
    append text "  localparam int CYCLE_$chain \[$count\] = '{[join $cycles {, }]};\n"
  }
  append text "\n  // read every cell after the falling edge\n"
  append text "  always @(negedge bench.clk) begin\n    #1;\n"
  append text "    if (shift >= FIRST && shift < FIRST + SAMPLES) begin\n      samples++;\n"
  for {set chain 0} {$chain < $chains} {incr chain} {
    append text "      if (bench.scan_in\[$chain\] !== bench.pattern\[$chain\]\[shift\]) misaligned++;\n"
    append text "      for (int k = 0; k < [llength [dict get $definition chain $chain cells]]; k++)\n"
    append text "        if (state_$chain\[k\] !== bench.pattern\[$chain\]\[shift - CYCLE_$chain\[k\]\]) begin\n"
    append text "          if (first_$chain < 0) first_$chain = k;\n          wrong_$chain++;\n        end\n"
  }
  append text "    end\n    shift++;\n  end\n\n  final begin\n"
  for {set chain 0} {$chain < $chains} {incr chain} {
    append text "    \$display(\"order $chain: %0d cells, %0d wrong, first at position %0d\", [llength [dict get $definition chain $chain cells]], wrong_$chain, first_$chain);\n"
  }
  append text "    \$display(\"order samples %0d of %0d, scan_in misaligned in %0d\", samples, SAMPLES, misaligned);\n"
  append text "  end\n\nendmodule\n"
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Build, shift and compare the lengths and the order with the chain file.
# Returns the faults found; a run that gives no verdict is one of them.
proc simulate {name definition netlists} {
  global check chains dut work
  set faults [file_faults $definition $::level $chains]
  if {[lsearch -glob $faults "the file *"] >= 0} {
    return $faults
  }

  # Count the flip-flops and latches, the partition's four times at the top
  set copies [lrange {1 4} 0 [llength $netlists]-1]
  set flops 0
  set latches 0
  foreach netlist $netlists count $copies {
    set text [join [lines_of $netlist] "\n"]
    incr flops [expr {$count * [regexp -all -line {^\s*sg13g2_s?df\w+\s} $text]}]
    incr latches [expr {$count * [regexp -all -line {^\s*sg13g2_dl[hl]\w*\s} $text]}]
  }
  set listed_flops 0
  set listed_latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach cell [dict get $definition chain $chain cells] {
      if {[lindex $cell 3] eq "flop"} {
        incr listed_flops
      } else {
        incr listed_latches
      }
    }
  }
  note "$listed_flops flip-flops and $listed_latches latches in the chain file, $flops and $latches in the netlists"
  if {$listed_flops != $flops || $listed_latches != $latches} {
    lappend faults "the chain file lists $listed_flops flip-flops and $listed_latches latches, the netlists hold $flops and $latches"
  }

  set probe [file join $work probes $name.sv]
  write_probe $probe $definition $chains $dut
  set binary [verilate $check $name scan_order_tb \
      [concat [cell_models $check] tb/netsim/sram_stubs.sv $netlists tb/netsim/scan_shift_tb.sv $probe]]
  set log [file join $work $name run.log]
  note "shifting through $chains chains"
  set status [run_logged 1800 $log $binary +verilator+rand+reset+2 +verilator+seed+7]
  note "ran in $::elapsed s"

  set lengths {}
  set result ""
  set samples ""
  foreach line [lines_of $log] {
    if {[regexp {^chain (\d+): length (\d+)} $line -> chain length]} {
      dict set lengths $chain $length
    }
    if {[regexp {^chain \d+:} $line]} {
      puts "  $line"
    }
    if {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> result]} {
      puts "  $line"
    }
    if {[regexp {^order (\d+): (\d+) cells, (\d+) wrong, first at position (-?\d+)} $line -> chain count wrong first]} {
      if {$wrong > 0} {
        set cell [lindex [dict get $definition chain $chain cells] $first]
        lappend faults "chain $chain order: $wrong wrong of [expr {$count * 64}] cell reads, first at position $first ([lindex $cell 6])"
      }
    }
    if {[regexp {^order samples (\d+) of (\d+), scan_in misaligned in (\d+)} $line -> samples planned misaligned]} {
      puts "  order checked in $samples shift cycles, every cell of every chain"
      if {$samples != $planned || $misaligned != 0} {
        lappend faults "the order probe read $samples of $planned cycles with scan_in misaligned in $misaligned"
      }
    }
  }
  if {$status != 0 || $result eq ""} {
    lappend faults "no verdict from the simulation (status $status), see $log"
  } elseif {$result ne "PASS"} {
    lappend faults "the flush failed, see $log"
  }
  if {$samples eq ""} {
    lappend faults "no report from the order probe, see $log"
  }

  # Stated lengths against the flush
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
      lappend faults "chain $chain: no length from the flush"
    } elseif {[dict exists $definition chain $chain] && [dict get $lengths $chain] != [dict get $definition chain $chain length]} {
      lappend faults "chain $chain length: the file states [dict get $definition chain $chain length], the flush measures [dict get $lengths $chain]"
    }
  }

  # Spread of the lengths at the top
  if {[dict size $lengths] == $chains} {
    set values [dict values $lengths]
    set shortest [tcl::mathfunc::min {*}$values]
    set longest [tcl::mathfunc::max {*}$values]
    set ::spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    set ::range "$shortest to $longest"
    if {$chains == 16 && $::spread > 3.0} {
      lappend faults [format "chain lengths %s spread %.1f%%, over 3%%" $::range $::spread]
    }
  }
  return $faults
}

# Self-test: the cut netlist and the broken chain file must each fail
if {$selftest} {
  set cut [cut_netlist $check $level [lindex $netlists 0]]
  set faults [simulate scan_${level}_selftest_netlist $definition [lreplace $netlists 0 0 $cut]]
  note "run on the cut netlist: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
  foreach fault $faults {
    puts "  $fault"
  }
  set netlist_failed [expr {[lsearch -glob $faults "the flush failed*"] >= 0}]

  if {[catch {read_chains $broken_chains} broken_definition]} {
    verdict "$check self-test" 0 $broken_definition
  }
  set faults [simulate scan_${level}_selftest_chains $broken_definition $netlists]
  note "run with the broken chain file: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
  foreach fault $faults {
    puts "  $fault"
  }
  set order_found [expr {[lsearch -glob $faults "chain 1 order:*"] >= 0}]
  set length_found [expr {[lsearch -glob $faults "chain 2 length:*"] >= 0}]
  set passed [expr {$netlist_failed && $order_found && $length_found}]
  verdict "$check self-test" $passed [format "the cut netlist %s, the swapped cells %s, the stated length %s" \
      [expr {$netlist_failed ? "failed" : "passed"}] \
      [expr {$order_found ? "were found by the order probe" : "went unseen"}] \
      [expr {$length_found ? "disagreed with the flush" : "went unseen"}]]
}

set faults [simulate scan_$level $definition $netlists]
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  verdict $check 0 "[llength $faults] faults against $chain_file, the first: [lindex $faults 0]"
}
verdict $check 1 [format "%d chains of %s cycles (spread %.1f%%) as %s states, pattern unchanged at every scan_out and every cell in its stated place" \
    $chains $::range $::spread $chain_file]
