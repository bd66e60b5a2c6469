# Clock-gating assertions on broken enables

source [file join [file dirname [info script]] common.tcl]

set check "gating self-test"
set directory [file join $work gating_selftest]
file delete -force $directory
file mkdir $directory

set files [design_files $check design.json]

# Each build ties several enables low. Gates are grouped so that no broken
# gate stops or freezes the data that another one's assertion needs: a
# stale replica word zeroes every sum, and a second gate that holds a sum
# would then show no fault.
# bench runs, then per gate: file, enable as written, broken enable, assertion
set builds {
  workload {
    bf_seq.sv          {(accept || event_drop || continue_shot)} {(1'b0)} sample_bank_follows
    athwart_bf.sv      {(smp_valid)}                             {(1'b0)} sample_in_loaded
  }
  workload {
    bf_sram.sv         {(accessed)}                              {(1'b0)} read_data_follows_macro
    bf_seq.sv          {(beam_phase != BEAM_IDLE || beam_go)}    {(1'b0)} beam_bank_follows
  }
  workload {
    bf_compress.sv     {(valid3 & first3)}                       {(1'b0)} round_start_loaded
    bf_seq.sv          {(issue || pixel_read)}                   {(1'b0)} occupancy_follows
    bf_normalize.sv    {(stage_enable[stage])}                   {(stage == 10 ? 1'b0 : stage_enable[stage])} pixel_from_entry
    bf_linebuf.sv      {(read_issue | flight_valid[0])}          {(1'b0)} flight_tag_loaded
  }
  workload {
    bf_combine.sv      {(psum_valid[0])}                         {(1'b0)} sum_loaded
    bf_linebuf.sv      {(in_valid)}                              {(1'b0)} write_count_follows
  }
  mbist {
    bf_sram_collar.sv  {(following != current)}                  {(1'b0)} collar_follows_bus
  }
  {mbist workload} {
    athwart_bf.sv      {(bist_west_next != bist_west)}           {(1'b0)} bist_pipeline_follows
  }
}

set failures {}
set total 0
set index 0
foreach {run gates} $builds {
  incr index
  set name build$index
  set case_files $files
  set expected {}

  # Break each gate in a copy of its file
  foreach {file enable broken assertion} $gates {
    set original rtl/$file
    set copy [file join $directory $name $file]
    set source [expr {[file isfile $copy] ? $copy : $original}]
    set text [join [lines_of $source] "\n"]
    set written ".enable    $enable"
    set first [string first $written $text]
    if {$first < 0 || [string first $written $text [expr {$first + 1}]] >= 0} {
      verdict $check 0 "$written must occur exactly once in $original"
    }
    set text [string replace $text $first [expr {$first + [string length $written] - 1}] ".enable    $broken"]
    file mkdir [file dirname $copy]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    set position [lsearch -exact $case_files $original]
    if {$position >= 0} {
      set case_files [lreplace $case_files $position $position $copy]
    }
    note "$name: enable $enable tied to $broken in $file, for $assertion"
    lappend expected $assertion
    incr total
  }

  # Build the bench on the broken RTL and run it past every failure
  set binary [verilate $check gating_selftest/$name/bench athwart_bf_tb \
      [list {*}$case_files {*}$sram_models tb/cells/sg13g2_slgcp_1.v tb/athwart_bf_tb.sv] \
      [list --output-groups $threads]]
  set fired {}
  foreach test $run {
    set log [file join $directory $name $test.log]
    note "$name: running +test=$test"
    set status [run_logged 900 $log $binary +test=$test +period_ns=8.51 +verilator+error+limit+1000000]
    foreach line [lines_of $log] {
      if {[regexp {Assertion failed in \S*\.(\w+)} $line -> label]} {
        lappend fired $label
      }
    }
    note "$name: +test=$test ran in $elapsed s (status $status)"
  }
  set fired [lsort -unique $fired]
  note "$name: failed: [expr {$fired eq {} ? {none} : $fired}]"
  foreach assertion $expected {
    if {[lsearch -exact $fired $assertion] >= 0} {
      note "$name: $assertion failed as expected"
    } else {
      note "$name: $assertion did not fail, see the logs in [file join $directory $name]"
      lappend failures $assertion
    }
  }
}

if {[llength $failures] > 0} {
  verdict $check 0 "[llength $failures] of $total assertions held on a broken enable: $failures"
}
verdict $check 1 "each of $total assertions failed with its clock gate's enable tied low"
