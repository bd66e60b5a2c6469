# Scan input paths on broken inputs

# Run from the project's root with tclsh:
#   CHECK_DATABASE=build/athwart_bf/6_final.odb CHECK_PARTITION_DATABASE=build/bf_part/6_final.odb \
#     tclsh scripts/check_scan_paths_selftest.tcl
# Each case breaks a copy of one level's database, and the check must then
# exit non-zero with a FAIL line that matches the case's pattern.

set top_database build/athwart_bf/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set top_database $::env(CHECK_DATABASE)
}
set partition_database build/bf_part/6_final.odb
if {[info exists ::env(CHECK_PARTITION_DATABASE)]} {
  set partition_database $::env(CHECK_PARTITION_DATABASE)
}
set work build/scanpath/selftest
if {[info exists ::env(SELFTEST_WORK)]} {
  set work $::env(SELFTEST_WORK)
}
file mkdir $work
set failures 0

# Shared by the edits: the scan flip-flop at the end of a port's buffers
set procedures {
  proc first_flop {block port} {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net in $seen} {
        continue
      }
      lappend seen $net
      # Search the buffers breadth first, since the top's scan_in nets
      # also carry buffers whose outputs load nothing
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
          return $inst
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    error "no scan flip-flop behind $port"
  }

  proc first_flop_of {block master} {
    foreach inst [$block getInsts] {
      if {[string match $master [[$inst getMaster] getName]]} {
        return $inst
      }
    }
    error "no instance of $master"
  }

  proc port_driver {block port} {
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getInst]
      }
    }
    error "no cell drives $port"
  }

  proc add_cell {block master name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Put a cell between a pin and the net that it reads
  proc insert_before {block term master name input output} {
    set old [$term getNet]
    set new [odb::dbNet_create $block ${name}_net]
    set inst [add_cell $block $master $name]
    $term disconnect
    [$inst findITerm $input] connect $old
    [$inst findITerm $output] connect $new
    $term connect $new
    return $inst
  }
}

proc run_check {level database} {
  set status [catch {exec env LEVEL=$level CHECK_DATABASE=$database openroad -exit -no_init scripts/check_scan_paths.tcl 2>@1} output]
  return [list $status $output]
}

proc verdicts {output} {
  return [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL|SCAN PATHS)}] \n]
}

proc broken_copy {name database edit} {
  set copy $::work/$name.odb
  set script $::work/$name.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "set block \[ord::get_db_block\]"
  puts $channel $::procedures
  puts $channel $edit
  puts $channel "write_db $copy"
  close $channel
  if {[catch {exec openroad -exit -no_init $script >& $::work/$name.edit.log}]} {
    error "the edit of case $name failed, see $::work/$name.edit.log"
  }
  return $copy
}

# Run the check on a broken copy and require a matching FAIL line
proc expect_fail {name level database edit pattern} {
  puts "== $name"
  set copy [broken_copy $name $database $edit]
  lassign [run_check $level $copy] status output
  set line [lsearch -inline -regexp [split $output \n] "^FAIL $pattern"]
  if {$status && $line ne ""} {
    puts "ok   $name: $line"
  } else {
    incr ::failures
    puts "FAIL $name: the check should fail with a line matching '$pattern'"
    puts [verdicts $output]
  }
}

foreach {level database} [list bf_part $partition_database athwart_bf $top_database] {
  puts "== baseline $level: the unbroken database"
  lassign [run_check $level $database] status output
  puts [verdicts $output]
  if {$status || ![string match "*SCAN PATHS PASSED*" $output]} {
    puts "SELFTEST FAILED: the unbroken $level database must pass first"
    exit 1
  }
}

puts "== missing: a database that does not exist"
lassign [run_check bf_part $work/missing.odb] status output
if {$status && [string match "*FAIL bf_part: $work/missing.odb is missing*" $output]} {
  puts "ok   missing: the check fails on the missing database"
} else {
  incr failures
  puts "FAIL missing: the check should fail on the missing database"
}

expect_fail partition_sce_gated bf_part $partition_database {
  set flop [first_flop $block {scan_in[0]}]
  set gate [insert_before $block [$flop findITerm SCE] sg13g2_and2_1 selftest_and A X]
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
} {\S+/SCE: driven by selftest_and/X \(sg13g2_and2_1\)}

expect_fail partition_scan_en_inverted bf_part $partition_database {
  set port [$block findBTerm scan_en]
  set net [$port getNet]
  set raw [odb::dbNet_create $block selftest_scan_en_raw]
  $port connect $raw
  set inverter [add_cell $block sg13g2_inv_1 selftest_inverter]
  [$inverter findITerm A] connect $raw
  [$inverter findITerm Y] connect $net
} {\S+/SCE: scan_en through \d+ buffers and 1 inverter, inverted}

expect_fail partition_scan_in_to_d bf_part $partition_database {
  set flop [first_flop $block {scan_in[0]}]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && $inst ne $flop} {
      break
    }
  }
  set data [$inst findITerm D]
  $data disconnect
  $data connect [[$block findBTerm {scan_in[1]}] getNet]
} {scan_in\[1\]: reaches .*/D \(sg13g2_sdfrbpq_\d\)}

expect_fail partition_scan_in_to_gate_test bf_part $partition_database {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      break
    }
  }
  set test [$inst findITerm SCE]
  $test disconnect
  $test connect [[$block findBTerm {scan_in[2]}] getNet]
} {scan_in\[2\]: reaches .*/SCE \(sg13g2_slgcp_1\)}

expect_fail partition_lockup_latch bf_part $partition_database {
  set flop [first_flop $block {scan_in[3]}]
  set latch [insert_before $block [$flop findITerm SCD] sg13g2_dllrq_1 selftest_latch D Q]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [[$flop findITerm RESET_B] getNet]
} {scan_in\[3\]: reaches selftest_latch/D \(sg13g2_dllrq_1\)}

expect_fail top_scan_en_inverted athwart_bf $top_database {
  insert_before $block [[$block findInst u_part1] findITerm scan_en] sg13g2_inv_1 selftest_inverter A Y
} {u_part1/scan_en: scan_en through \d+ buffers and 1 inverter, inverted}

expect_fail top_scan_en_gated athwart_bf $top_database {
  set gate [insert_before $block [[$block findInst u_part3] findITerm scan_en] sg13g2_and2_1 selftest_and A X]
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
} {u_part3/scan_en: driven by selftest_and/X \(sg13g2_and2_1\)}

expect_fail top_chain_end_to_d athwart_bf $top_database {
  set input [[$block findInst u_part2] findITerm {scan_in[0]}]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      break
    }
  }
  set data [$inst findITerm D]
  $data disconnect
  $data connect [$input getNet]
} {u_part2/scan_in\[0\]: driven by .* which also loads .*/D \(sg13g2_sdfrbpq_\d\)}

expect_fail top_chain_end_from_logic athwart_bf $top_database {
  set gate [insert_before $block [[$block findInst u_part0] findITerm {scan_in[1]}] sg13g2_and2_1 selftest_and A X]
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
} {u_part0/scan_in\[1\]: driven by selftest_and/X \(sg13g2_and2_1\) .* neither a lockup latch nor a scan flip-flop}

expect_fail top_sce_from_scan_mode athwart_bf $top_database {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      break
    }
  }
  set enable [$inst findITerm SCE]
  $enable disconnect
  $enable connect [[$block findBTerm scan_mode] getNet]
} {\S+/SCE: driven from port scan_mode through .*, not from scan_en}

expect_fail top_scan_in_to_d athwart_bf $top_database {
  set data [[first_flop_of $block sg13g2_sdfrbpq_*] findITerm D]
  $data disconnect
  $data connect [[$block findBTerm {scan_in[4]}] getNet]
} {scan_in\[4\]: reaches .*/D \(sg13g2_sdfrbpq_\d\)}

expect_fail top_scan_in_to_partition_control athwart_bf $top_database {
  set control [[$block findInst u_part2] findITerm scan_mode]
  $control disconnect
  $control connect [[$block findBTerm {scan_in[9]}] getNet]
} {scan_in\[9\]: reaches .*u_part2/scan_mode \(bf_part\)}

expect_fail top_scan_in_sce_inverted athwart_bf $top_database {
  set flop [first_flop $block {scan_in[2]}]
  insert_before $block [$flop findITerm SCE] sg13g2_inv_1 selftest_inverter A Y
} {\S+/SCE: scan_en through \d+ buffers and 1 inverter, inverted}

expect_fail top_scan_out_from_logic athwart_bf $top_database {
  set buffer [port_driver $block {scan_out[5]}]
  set gate [insert_before $block [$buffer findITerm A] sg13g2_and2_1 selftest_and A X]
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
} {scan_out\[5\]: driven by selftest_and/X \(sg13g2_and2_1\) .* not a chain end}

expect_fail top_scan_out_inverted athwart_bf $top_database {
  set buffer [port_driver $block {scan_out[9]}]
  insert_before $block [$buffer findITerm A] sg13g2_inv_1 selftest_inverter A Y
} {scan_out\[9\]: driven by u_part2/scan_out\[1\] \(bf_part\) through \d+ buffers and 1 inverter, inverted}

expect_fail top_scan_out_shared athwart_bf $top_database {
  set data [[first_flop_of $block sg13g2_sdfrbpq_*] findITerm D]
  $data disconnect
  $data connect [[[$block findInst u_part1] findITerm {scan_out[2]}] getNet]
} {scan_out\[6\]: driven by u_part1/scan_out\[2\] \(bf_part\) .* which also loads .*/D \(sg13g2_sdfrbpq_\d\)}

if {$failures} {
  puts "SELFTEST FAILED: $failures cases"
  exit 1
}
puts "SELFTEST PASSED: every broken database was caught"
