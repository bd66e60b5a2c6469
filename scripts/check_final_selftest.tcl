# Final layout checks on broken inputs

# Run from the project's root with tclsh:
#   CHECK_DATABASE=build/athwart_bf/6_final.odb CHECK_PARTITION_DATABASE=build/bf_part/6_final.odb \
#     tclsh scripts/check_final_selftest.tcl
# Each case breaks a copy of a final database, the constraints or the
# sign-off reports, and the named item must then fail.

set top_database $::env(CHECK_DATABASE)
set partition_database $::env(CHECK_PARTITION_DATABASE)
set work build/checks/selftest
file mkdir $work
set threads 3

# Run the check on one level and return its output and exit status
proc run_check {level database items {settings {}}} {
  set command [list env LEVEL=$level CHECK_DATABASE=$database CHECK_ITEMS=$items \
    CHECK_PARTITION_DATABASE=$::partition_database NUM_THREADS=$::threads {*}$settings \
    openroad -exit -no_init -threads $::threads scripts/check_final.tcl]
  set status [catch {exec {*}$command 2>@1} output]
  return [list $status $output]
}

# Write a copy of a database with an edit applied, and its parasitics
proc broken_copy {name database edit} {
  set copy $::work/$name.odb
  set script $::work/$name.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "set block \[ord::get_db_block\]"
  puts $channel $edit
  puts $channel "write_db $copy"
  close $channel
  exec openroad -exit -no_init $script >& $::work/$name.edit.log
  file copy -force [file rootname $database].spef $::work/$name.spef
  return $copy
}

# Judge a case by its item's verdict and an expected piece of output
set failures 0
proc expect {name output item verdict expected} {
  set line [lsearch -inline -regexp [split $output \n] "^$verdict $item: "]
  if {$line ne "" && [string first $expected $output] >= 0} {
    puts "ok   $name: $item reads $verdict ($expected)"
  } else {
    incr ::failures
    puts "FAIL $name: $item should read $verdict with '$expected'"
    puts [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }] \n]
  }
}

puts "== baseline: the unbroken top"
lassign [run_check athwart_bf $top_database {hold_buffers lockup_latches topmetal2_spacing}] status output
puts [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }] \n]

# Read the wide TopMetal2 area of the grid itself, which the edits below add to
if {![regexp {([0-9]+) um2 of metal wider than 5 um} $output -> baseline_wide_area]} {
  puts "FAIL baseline: no wide TopMetal2 area in the topmetal2_spacing line"
  exit 1
}

puts "== lockup_removed: a lockup latch bypassed"
set copy [broken_copy lockup_removed $top_database {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      break
    }
  }
  puts "bypassing [$inst getName]"
  set data [[$inst findITerm D] getNet]
  set output [$inst findITerm Q]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $data
  }
}]
lassign [run_check athwart_bf $copy lockup_latches] status output
expect lockup_removed $output lockup_latches FAIL "with no lockup latch"

puts "== hold_heavy: hold buffers added to 12% of the cell area"
set copy [broken_copy hold_heavy $top_database {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set total 0.0
  set hold 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && [$cell getType] ne "CORE_SPACER"} {
      set area [expr {double([$cell getWidth]) * [$cell getHeight]}]
      set total [expr {$total + $area}]
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
      }
    }
  }
  set each [expr {double([$master getWidth]) * [$master getHeight]}]
  set count [expr {max(1, int(ceil((0.12 * $total - $hold) / (0.88 * $each))))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master selftest/hold[expr {900000 + $index}]
  }
  puts "added $count hold buffers"
}]
lassign [run_check athwart_bf $copy hold_buffers] status output
expect hold_heavy $output hold_buffers FAIL "limit 10%"

# Two TopMetal2 lines over the fuse keep-out, where the straps end, the
# lower one 6 um wide
set topmetal2_edit {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {3800 * $dbu}]
  set x2 [expr {3900 * $dbu}]
  set y1 [expr {2100 * $dbu}]
  set wide [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $wide $layer $x1 $y1 $x2 [expr {$y1 + 6 * $dbu}] STRIPE
  set y2 [expr {round($y1 + (6 + GAP) * $dbu)}]
  set narrow [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $narrow $layer $x1 $y2 $x2 [expr {$y2 + 4 * $dbu}] STRIPE
}

puts "== topmetal2_close: a 6 um line 3 um from another over 100 um"
set copy [broken_copy topmetal2_close $top_database [string map {GAP 3.0} $topmetal2_edit]]
lassign [run_check athwart_bf $copy topmetal2_spacing] status output
expect topmetal2_close $output topmetal2_spacing FAIL "gaps under 5 um"

puts "== topmetal2_apart: the same lines 5.5 um apart must pass"
set copy [broken_copy topmetal2_apart $top_database [string map {GAP 5.5} $topmetal2_edit]]
lassign [run_check athwart_bf $copy topmetal2_spacing] status output
expect topmetal2_apart $output topmetal2_spacing PASS "[expr {$baseline_wide_area + 600}] um2 of metal wider than 5 um, none within 5 um"

puts "== clock_slew_limited: a clock-path slew limit of 1 ps in func"
set channel [open $work/clock_limit.sdc w]
puts $channel "set_max_transition 0.001 -clock_path \[all_clocks\]"
close $channel
set channel [open signoff/bf_part.toml]
set text [read $channel]
close $channel
set channel [open $work/bf_part.toml w]
puts $channel [regsub {(name = "func"\s*\nsdc = \[[^\]]*)\]} $text "\\1, \"$work/clock_limit.sdc\"\]"]
close $channel
lassign [run_check bf_part $partition_database clock_slew [list CHECK_CONFIG=$work/bf_part.toml]] status output
expect clock_slew_limited $output clock_slew FAIL "over the clock-path limit"

puts "== ir_drop: reports missing, over the shared limit, and at it"
foreach {case partition top} {ir_over 0.7 1.0 ir_at 0.6 1.0} {
  foreach {name drop} [list bf_part $partition athwart_bf $top] {
    file mkdir $work/$case/$name
    set channel [open $work/$case/$name/report.json w]
    puts $channel "{\"name\": \"$name\", \"not_run\": \[\], \"figures\": {\"ir_drop_pct\": $drop}}"
    close $channel
  }
}
lassign [run_check bf_part $partition_database ir_drop [list CHECK_REPORTS=$work/no_reports]] status output
expect ir_missing $output ir_drop FAIL "no sign-off report"
lassign [run_check bf_part $partition_database ir_drop [list CHECK_REPORTS=$work/ir_over]] status output
expect ir_over $output ir_drop FAIL "add to 1.700%"
lassign [run_check bf_part $partition_database ir_drop [list CHECK_REPORTS=$work/ir_at]] status output
expect ir_at $output ir_drop PASS "add to 1.600%"

puts "== partition_late: 24 delay cells ahead of u_part0's clock pin"
set copy [broken_copy partition_late $top_database {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set partition [$block findInst u_part0]
  set pin [$partition findITerm clk]
  set net [$pin getNet]
  lassign [$partition getLocation] x y
  $pin disconnect
  for {set index 0} {$index < 24} {incr index} {
    set delay [odb::dbInst_create $block $master selftest_clock_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block selftest_clock_delay_$index]
    [$delay findITerm X] connect $net
  }
  $pin connect $net
}]
lassign [run_check athwart_bf $copy clock_latency] status output
if {[regexp {u_part0 at slow: [^\n]*, ([-+0-9.]+) ns from the top's mean} $output -> offset] && $offset > 0.5} {
  expect partition_late $output clock_latency FAIL "from the top's registers' mean"
} else {
  incr failures
  puts "FAIL partition_late: u_part0 should lie over 0.5 ns after the top's registers"
  puts [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) |u_part0}] \n]
}

if {$failures} {
  puts "SELFTEST FAILED: $failures cases"
  exit 1
}
puts "SELFTEST PASSED: every broken input was caught"
