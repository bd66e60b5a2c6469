# Abstract LEF check on broken copies

# Run from the project's root with tclsh, after the hand-off views exist:
#   CHECK_LEF=build/handoff/athwart_bf/athwart_bf.lef tclsh scripts/views/check_lef_selftest.tcl
# The LEF must pass, and every broken copy must fail with the expected
# line. HANDOFF_* and CHECK_DATABASE pass on to the check. SELFTEST_WORK
# holds the copies.
set lef $::env(CHECK_LEF)
set work build/checks/views
if {[info exists ::env(SELFTEST_WORK)]} {
  set work $::env(SELFTEST_WORK)
}
file mkdir $work

set channel [open $lef]
set original [read $channel]
close $channel

# Replace a pin's group in the text with the result of an edit on it
proc edit_pin {text pin edit} {
  set start [string first "  PIN $pin\n" $text]
  if {$start < 0} {
    error "no pin $pin in the LEF"
  }
  set end [expr {[string first "  END $pin\n" $text $start] + [string length "  END $pin"]}]
  set group [string range $text $start $end]
  set changed [apply [list group $edit] $group]
  if {$changed eq $group} {
    error "the edit of $pin changed nothing"
  }
  return [string replace $text $start $end $changed]
}

# Move a pin's rectangle by dx and dy
proc move {group dx dy} {
  regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $group match x1 y1 x2 y2
  set moved [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
  return [string map [list $match $moved] $group]
}

proc broken_copy {name text} {
  set copy $::work/$name.lef
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# Cases: file, expected verdict, a line the check must print
set cases {}
lappend cases baseline $lef PASS "ports on their edges"

set text [edit_pin $original apb_psel {move $group 1.0 0.0}]
lappend cases pin_moved [broken_copy pin_moved $text] FAIL "apb_psel: Metal"

set text [edit_pin $original smp_valid {
  regexp {RECT\s+[-0-9.]+ ([-0-9.]+) [-0-9.]+ ([-0-9.]+) ;} $group match y1 y2
  return [string map [list $match "RECT  4587.120 $y1 4587.840 $y2 ;"] $group]
}]
lappend cases other_edge [broken_copy other_edge $text] FAIL "on the east edge"

set text [edit_pin $original axis_tlast {
  return [regsub {LAYER Metal3 ;} $group {LAYER Metal2 ;}]
}]
lappend cases other_layer [broken_copy other_layer $text] FAIL "axis_tlast: Metal3"

set text [edit_pin $original tap_tdo {return ""}]
lappend cases missing_pin [broken_copy missing_pin $text] FAIL "tap_tdo: no pin in the LEF"

set text [edit_pin $original VDD {
  return [regsub {    PORT\n      LAYER TopMetal2 ;\n        RECT [^\n]*\n    END\n} $group {}]
}]
lappend cases missing_tap [broken_copy missing_tap $text] FAIL "VDD: 4 shapes in the LEF, 5 in the database"

regexp {SIZE ([0-9.]+) BY} $original match width
set text [string map [list $match "SIZE [format %.2f [expr {$width - 1.0}]] BY"] $original]
lappend cases size [broken_copy size $text] FAIL "size "

set at [string first "\n  OBS\n" $original]
set obstructions [regsub {    # fuse keep-out[^\n]*\n(    LAYER \w+ ;\n     RECT[^\n]*\n){6}} [string range $original $at end] {}]
set obstructions [regsub {(LAYER Metal3 ;\n\s+RECT\s+[-0-9.]+ [-0-9.]+ )[-0-9.]+} $obstructions {\13600.000}]
set text [string range $original 0 [expr {$at - 1}]]$obstructions
lappend cases keepout [broken_copy keepout $text] FAIL "fuse keep-out not obstructed on Metal3"

set text [string map [list "  CLASS BLOCK ;" "  CLASS BLOCK ;\n  DENSITY 0.5 ;"] $original]
lappend cases unread_line [broken_copy unread_line $text] FAIL "is not read"

# Judge every copy in one session of the check
set files [lmap {name file verdict expected} $cases {set file}]
puts "== checking [llength $files] abstracts in one session"
catch {exec env CHECK_LEF=$files openroad -exit -no_init -threads 2 scripts/views/check_lef.tcl 2>@1} output
set channel [open $work/check_lef.log w]
puts $channel $output
close $channel

set failed 0
foreach {name file verdict expected} $cases {
  set start [string first "== $file\n" $output]
  set stop [string first "\n== " $output [expr {$start + 3}]]
  if {$stop < 0} {
    set stop end
  }
  set section [string range $output $start $stop]
  set found [regexp -line "^(PASS|FAIL) lef [string map {. \\.} $file]\\M" $section -> judged]
  if {$start >= 0 && $found && $judged eq $verdict && [string first $expected $section] >= 0} {
    puts "ok   $name: $verdict with '$expected'"
  } else {
    incr failed
    puts "FAIL $name: should read $verdict with '$expected' (see $work/check_lef.log)"
  }
}
puts "lef self-test: [expr {[llength $cases] / 4 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
