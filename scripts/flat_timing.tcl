# Flat timing across the hierarchy

# Run from the project's root in sta, one mode and one corner a session:
#   MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
# FLAT_TOP and FLAT_PARTITION name each level's final netlist and SPEF
# without their extensions, FLAT_CONFIG the top's sign-off configuration.
set mode $::env(MODE)
set corner $::env(CORNER)
set configuration signoff/athwart_bf.toml
if {[info exists ::env(FLAT_CONFIG)]} {
  set configuration $::env(FLAT_CONFIG)
}
set top_stem build/athwart_bf/6_final
if {[info exists ::env(FLAT_TOP)]} {
  set top_stem $::env(FLAT_TOP)
}
set partition_stem build/bf_part/6_final
if {[info exists ::env(FLAT_PARTITION)]} {
  set partition_stem $::env(FLAT_PARTITION)
}
set threads 3
if {[info exists ::env(FLAT_THREADS)]} {
  set threads $::env(FLAT_THREADS)
}
sta::set_thread_count $threads
puts "flat timing of $top_stem.v with $partition_stem.v, mode $mode, corner $corner"

# Require every input, parasitics included. A level's SPEF of this corner
# is taken where the flow wrote one, else its single SPEF.
set top_spef [expr {[file exists ${top_stem}_$corner.spef] ? "${top_stem}_$corner.spef" : "$top_stem.spef"}]
set partition_spef [expr {[file exists ${partition_stem}_$corner.spef] ? "${partition_stem}_$corner.spef" : "$partition_stem.spef"}]
foreach file [list $top_stem.v $top_spef $partition_stem.v $partition_spef $configuration] {
  if {![file exists $file]} {
    puts "FAIL flat timing $mode $corner: $file is missing"
    exit 1
  }
}

# Take both levels' cell and SRAM libraries, but not the partition's own
# timing view, whose netlist stands in for it here
source flow/bf_part/settings.tcl
set libraries [set ${corner}_libs]
source flow/athwart_bf/settings.tcl
foreach lib [set ${corner}_libs] {
  if {![string match $partition_views/* $lib] && $lib ni $libraries} {
    lappend libraries $lib
  }
}
foreach lib $libraries {
  read_liberty $lib
}
puts "read [llength $libraries] libraries at $corner"

# Link the top over the partition's netlist
read_verilog $partition_stem.v
read_verilog $top_stem.v
link_design $design

# Annotate the top, then each copy of the partition at its own path. The
# order matters at the boundary: a copy's SPEF read after the top's adds
# the copy's side of each boundary net to the top's side, whereas the
# top's SPEF read last replaces those nets and leaves the loads and
# drivers inside the copies without parasitics.
read_spef $top_spef
set copies [get_cells -filter "ref_name == $partition"]
if {![llength $copies]} {
  puts "FAIL flat timing $mode $corner: no instance of $partition in $top_stem.v"
  exit 1
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_spef
}
puts "annotated the top with $top_spef, and [lmap copy $copies {get_full_name $copy}] with $partition_spef"

# The level that holds a pin: a copy of the partition, or the top
proc pin_level {name} {
  foreach copy $::copies {
    if {[string first "[get_full_name $copy]/" $name] == 0} {
      return [get_full_name $copy]
    }
  }
  return top
}

# Examine every driver that lacks parasitics. One that drives a load
# fails the run. One that drives nothing, such as a clock tree's dummy
# load or a cell output left open, needs none and is listed only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set found {}
set listed {}
set missing {}
set unloaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set found $kind $count
    dict set listed $kind 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "NULL"} {
      set net {}
    }
    set loads [expr {[llength $net] ? [sta::net_load_pins $net] : {}}]
    if {$section eq "unannotated" && ![llength $loads]} {
      lappend unloaded $name
      continue
    }
    set levels [lsort -unique [concat [pin_level $name] [lmap load $loads {pin_level [get_full_name $load]}]]]
    lappend missing [format "%s (%s, net %s, %d loads, %s)" $name $section \
      [expr {[llength $net] ? [get_full_name $net] : "none"}] [llength $loads] \
      [expr {[llength $levels] > 1 ? "across [join $levels { and }]" : "inside [lindex $levels 0]"}]]
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    puts "FAIL flat timing $mode $corner: unexpected line in the parasitic annotation report: $line"
    exit 1
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $found $kind] || [dict get $found $kind] != [dict get $listed $kind]} {
    puts "FAIL flat timing $mode $corner: the parasitic annotation report does not list every $kind driver"
    exit 1
  }
}
foreach name $unloaded {
  puts "no load, no parasitics: $name"
}
puts "[llength $unloaded] drivers without a load and without parasitics"
foreach entry $missing {
  puts "no parasitics: $entry"
}
puts "[llength $missing] drivers with loads lack parasitics"

# Read the mode's constraints with the trees built
set channel [open $configuration]
set text [read $channel]
close $channel
set sdc_files {}
foreach section [split [regsub -all {\n\s*\[} $text "\n\x01\["] \x01] {
  if {[string match {\[\[mode\]\]*} $section] && [regexp {name\s*=\s*"([^"]+)"} $section -> name] && $name eq $mode} {
    regexp {sdc\s*=\s*\[([^\]]*)\]} $section -> list
    set sdc_files [regexp -all -inline {[^",\s]+} $list]
  }
}
if {![llength $sdc_files]} {
  puts "FAIL flat timing $mode $corner: $configuration gives mode $mode no SDC files"
  exit 1
}
set clock_tree_built 1

# Apply the top's false path into the partitions' scan inputs -through
# those pins. In the flat netlist they are hierarchical pins, not
# endpoints, so -to matches nothing and the paths would be timed on to the
# partitions' scan flip-flops. The rewritten file is read from a temporary
# copy, which the tool's messages then name.
set scan_entry {set_false_path -to [get_pins {u_part*/scan_in[*]}]}
set scan_through {set_false_path -through [get_pins {u_part*/scan_in[*]}]}
foreach file $sdc_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string first $scan_entry $text] < 0} {
    read_sdc $file
    continue
  }
  set channel [file tempfile copy [file rootname [file tail $file]].sdc]
  puts -nonewline $channel [string map [list $scan_entry $scan_through] $text]
  close $channel
  puts "reading $file from $copy, with the false path into u_part*/scan_in\[*\] taken -through"
  try {
    read_sdc $copy
  } finally {
    file delete $copy
  }
}
set_propagated_clock [all_clocks]
puts "read [llength $sdc_files] SDC files of mode $mode"

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
set failed 0
if {[llength $missing]} {
  puts "FAIL flat timing $mode $corner parasitics: [llength $missing] drivers with loads lack parasitics"
  set failed 1
} else {
  puts "PASS flat timing $mode $corner parasitics: every driver with a load is annotated"
}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "%s flat timing %s %s %s: WNS %.3f ns, TNS %.3f ns" $verdict $mode $corner $check \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  if {$worst < 0} {
    set failed 1
  }
}
exit $failed
