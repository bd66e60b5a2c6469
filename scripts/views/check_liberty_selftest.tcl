# Liberty view check on broken copies

# Run from the project's root with tclsh, after the hand-off views exist:
#   CHECK_LIBERTY=build/handoff/athwart_bf/athwart_bf_slow.lib CHECK_OTHER_CORNER=build/handoff/athwart_bf/athwart_bf_typ.lib \
#     tclsh scripts/views/check_liberty_selftest.tcl
# The view of CHECK_CORNER (slow unless set) must pass, and every broken
# copy, with the other corner's view among them, must fail with the
# expected line. HANDOFF_* and the other CHECK_* settings pass on to the
# check. SELFTEST_WORK holds the copies.
set liberty $::env(CHECK_LIBERTY)
set other_corner $::env(CHECK_OTHER_CORNER)
set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
set work build/checks/views
if {[info exists ::env(SELFTEST_WORK)]} {
  set work $::env(SELFTEST_WORK)
}
file mkdir $work

set channel [open $liberty]
set original [read $channel]
close $channel

# Replace a pin's group in the text with the result of an edit on it
proc edit_pin {text pin edit} {
  set start [string first "    pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "no pin $pin in the view"
  }
  set end [expr {[string first "\n    \}" $text $start] + 6}]
  set group [string range $text $start $end]
  set changed [apply [list group $edit] $group]
  if {$changed eq $group} {
    error "the edit of $pin changed nothing"
  }
  return [string replace $text $start $end $changed]
}

# Write a broken copy
proc broken_copy {name text} {
  set copy $::work/$name.lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# Cases: file, expected verdict, a line the check must print
set cases {}
lappend cases baseline $liberty PASS "arc values within"

set text [edit_pin $original {smp_data[0]} {
  regexp {setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $group match value
  set raised [string map [list "\"$value\"" [format {"%.5f"} [expr {$value + 0.1}]]] $match]
  return [string map [list $match $raised] $group]
}]
lappend cases setup_value [broken_copy setup_value $text] FAIL {smp_data[0] setup_rising clk, data rise}

set text [edit_pin $original axis_tvalid {
  regexp {cell_rise\(template_1\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)} $group -> values
  set raised [join [lmap value [split $values ,] {format %.5f [expr {$value + 0.05}]}] ,]
  return [string map [list "values(\"$values\")" "values(\"$raised\")"] $group]
}]
lappend cases output_delay [broken_copy output_delay $text] FAIL {axis_tvalid rising_edge clk, data rise}

set text [edit_pin $original axis_tready {
  regsub {\n      timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;.*?\n      \}} $group {} group
  return $group
}]
lappend cases missing_arc [broken_copy missing_arc $text] FAIL {axis_tready hold_rising clk, data rise: }

set text [edit_pin $original irq {
  regsub {capacitance : [0-9.]+;} $group {capacitance : 0.0000;} group
  return $group
}]
lappend cases output_capacitance [broken_copy output_capacitance $text] FAIL {irq rising_edge pclk}

set text [edit_pin $original clk {
  regexp {positive_unate;\s*timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $group match value
  set lowered [string map [list "\"$value\"" [format {"%.5f"} [expr {$value - 0.1}]]] $match]
  return [string map [list $match $lowered] $group]
}]
lappend cases clock_tree_path [broken_copy clock_tree_path $text] FAIL {clk max_clock_tree_path positive_unate, data rise}

set text [string map [list "    is_macro_cell : true;" "    is_macro_cell : true;\n    dont_touch true"] $original]
lappend cases unread_line [broken_copy unread_line $text] FAIL {is not read}

lappend cases other_corner $other_corner FAIL {ns in the block}

# Judge every copy in one session of the check
set files [lmap {name file verdict expected} $cases {set file}]
puts "== checking [llength $files] views at the $corner corner in one session"
catch {exec env CHECK_LIBERTY=$files CHECK_CORNER=$corner openroad -exit -no_init -threads 2 scripts/views/check_liberty.tcl 2>@1} output
set channel [open $work/check.log w]
puts $channel $output
close $channel

set failed 0
foreach {name file verdict expected} $cases {
  set start [string first "== $file\n" $output]
  set stop [string first "== " $output [expr {$start + 3}]]
  if {$stop < 0} {
    set stop end
  }
  set section [string range $output $start $stop]
  set found [regexp -line "^(PASS|FAIL) liberty \\S+ [string map {. \\.} $file]\\M" $section -> judged]
  if {$start >= 0 && $found && $judged eq $verdict && [string first $expected $section] >= 0} {
    puts "ok   $name: $verdict with '$expected'"
  } else {
    incr failed
    puts "FAIL $name: should read $verdict with '$expected' (see $work/check.log)"
  }
}
puts "liberty self-test: [expr {[llength $cases] / 4 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
