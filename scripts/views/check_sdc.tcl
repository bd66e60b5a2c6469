# Hand-off SDC against the mode's own constraint files

# Run from the project's root with tclsh, after the hand-off views exist:
#   tclsh scripts/views/check_sdc.tcl
# Each mode is timed twice on the routed top at all three corners, once
# from the files that the sign-off configuration lists and once from its
# hand-off SDC, and the two must agree: worst slack, total negative slack
# and the slack of every endpoint within a window above zero.
# CHECK_SDC_MODES narrows the modes and CHECK_SDC names hand-off files in
# their stead, in the same order.
# CHECK_SDC_REUSE=1 takes the summary of a mode's own files from an
# earlier run in SELFTEST_WORK. HANDOFF_* settings pass on to the timing
# sessions.
source flow/stages/handoff_common.tcl
set configuration [setting HANDOFF_CONFIG signoff/$level.toml]
set modes [mode_constraints $configuration]
set names [setting CHECK_SDC_MODES [dict keys $modes]]
set files [setting CHECK_SDC [lmap mode $names {string cat $output/constraints/${design}_$mode.sdc}]]
set reuse [setting CHECK_SDC_REUSE 0]
set work [setting SELFTEST_WORK $output/checks]
file mkdir $work

# Slack may differ by the summary's rounding
set tolerance 0.0011

proc read_summary {target} {
  set channel [open $target]
  set found {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(worst|tns|window) (max|min) (\S+)$} $line -> kind side value]} {
      dict set found "$kind $side" $value
    } elseif {[regexp {^path (max|min) (\S+) (\S+)$} $line -> side pin value]} {
      dict set found "$side $pin" $value
    } elseif {$line ne ""} {
      error "$target: line not read: $line"
    }
  }
  close $channel
  foreach key {{worst max} {worst min} {tns max} {tns min} {window max} {window min}} {
    if {![dict exists $found $key]} {
      error "$target has no $key"
    }
  }
  return $found
}

# Time the top under a list of SDC files in a session of its own
proc timing {files target} {
  file delete $target
  set log [file rootname $target].log
  puts "   timing $files"
  if {[catch {exec env SDC_FILES=$files SDC_SUMMARY=$target openroad -exit -no_init -threads 2 scripts/views/sdc_timing.tcl >& $log}]} {
    error "the timing session failed, see $log"
  }
  return [read_summary $target]
}

set failed 0
foreach mode $names handoff $files {
  puts "== $mode: $handoff"
  if {![dict exists $modes $mode] || ![file exists $handoff]} {
    puts "FAIL sdc $mode $handoff: no such mode in $configuration, or no such file"
    incr failed
    continue
  }
  set reference $work/sdc_${mode}_sources.summary
  set status [catch {
    if {$reuse && [file exists $reference]} {
      set expected [read_summary $reference]
    } else {
      set expected [timing [dict get $modes $mode] $reference]
    }
    set measured [timing [list $handoff] $work/sdc_${mode}_[file rootname [file tail $handoff]].summary]
  } message]
  if {$status} {
    puts "FAIL sdc $mode $handoff: $message"
    incr failed
    continue
  }

  # Compare the totals and every endpoint within the window. An endpoint
  # within the window on one side only may stand at its edge on the other.
  set differences {}
  foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
    set own [expr {[dict exists $expected $key] ? [dict get $expected $key] : ""}]
    set given [expr {[dict exists $measured $key] ? [dict get $measured $key] : ""}]
    if {$own eq "" || $given eq ""} {
      set window [dict get $expected "window [lindex $key 0]"]
      if {min([expr {$own eq "" ? $window : $own}], [expr {$given eq "" ? $window : $given}]) < $window - $tolerance} {
        lappend differences "$key: [expr {$own eq "" ? "above the window" : "$own ns"}] from the mode's files, [expr {$given eq "" ? "above the window" : "$given ns"}] from the hand-off SDC"
      }
    } elseif {abs($own - $given) > $tolerance} {
      lappend differences "$key: $own ns from the mode's files, $given ns from the hand-off SDC"
    }
  }
  set ends 0
  foreach key [lsearch -all -inline -regexp [dict keys $expected] {^(max|min) }] {
    if {[dict get $expected $key] < 0.0} {
      incr ends
    }
  }
  if {[llength $differences]} {
    foreach difference [lrange $differences 0 9] {
      puts "FAIL $mode $difference"
    }
    puts "FAIL sdc $mode $handoff: [llength $differences] differences"
    incr failed
    continue
  }
  puts [format "PASS sdc %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f) and %d failing endpoints as from the mode's files" \
    $mode $handoff [dict get $expected {worst max}] [dict get $expected {tns max}] [dict get $expected {worst min}] \
    [dict get $expected {tns min}] $ends]
}
if {$failed} {
  exit 1
}
