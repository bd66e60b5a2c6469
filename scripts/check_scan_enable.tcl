# Scan enable timing

# Run from the project's root in sta, one corner a session:
#   CORNER=slow sta -no_init -exit scripts/check_scan_enable.tcl
# The top's shift mode must time scan_en into every load: setup at the slow
# corner, hold at the fast one. SCAN_ENABLE_TOP names the top's final
# netlist and SPEF without their extensions, SCAN_ENABLE_CONFIG the top's
# sign-off configuration, and SCAN_ENABLE_SDC a constraint file read after
# the mode's own, which the self-test uses to break it.
set corner $::env(CORNER)
set side [dict get {slow max fast min typ max} $corner]
set check [dict get {max setup min hold} $side]
set configuration signoff/athwart_bf.toml
if {[info exists ::env(SCAN_ENABLE_CONFIG)]} {
  set configuration $::env(SCAN_ENABLE_CONFIG)
}
set top_stem build/athwart_bf/6_final
if {[info exists ::env(SCAN_ENABLE_TOP)]} {
  set top_stem $::env(SCAN_ENABLE_TOP)
}
set extra_sdc {}
if {[info exists ::env(SCAN_ENABLE_SDC)]} {
  set extra_sdc $::env(SCAN_ENABLE_SDC)
}
puts "scan_en timing of $top_stem.v in shift, $check at the $corner corner"

# Require every input
set top_spef [expr {[file exists ${top_stem}_$corner.spef] ? "${top_stem}_$corner.spef" : "$top_stem.spef"}]
foreach file [concat [list $top_stem.v $top_spef $configuration] $extra_sdc] {
  if {![file exists $file]} {
    puts "FAIL scan_en $check $corner: $file is missing"
    exit 1
  }
}

# Read the cells, SRAMs and the partition's timing view of this corner
source flow/athwart_bf/settings.tcl
foreach lib [set ${corner}_libs] {
  if {![file exists $lib]} {
    puts "FAIL scan_en $check $corner: $lib is missing"
    exit 1
  }
  read_liberty $lib
}
read_verilog $top_stem.v
link_design $design
read_spef $top_spef

# Read the shift mode's constraints from the sign-off configuration
set channel [open $configuration]
set text [read $channel]
close $channel
set sdc_files {}
foreach section [split [regsub -all {\n\s*\[} $text "\n\x01\["] \x01] {
  if {[string match {\[\[mode\]\]*} $section] && [regexp {name\s*=\s*"([^"]+)"} $section -> name] && $name eq "shift"} {
    regexp {sdc\s*=\s*\[([^\]]*)\]} $section -> list
    set sdc_files [regexp -all -inline {[^",\s]+} $list]
  }
}
if {![llength $sdc_files]} {
  puts "FAIL scan_en $check $corner: $configuration gives mode shift no SDC files"
  exit 1
}
set clock_tree_built 1
foreach file [concat $sdc_files $extra_sdc] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
puts "read [llength $sdc_files] SDC files of mode shift[expr {[llength $extra_sdc] ? " and $extra_sdc" : ""}]"

# List the loads of scan_en at the ends of its tree of buffers and
# inverters. An antenna diode is a load with no timing arc, not an
# endpoint: on build C2's routed top 27 of them stood on scan_en's nets.
set unreached [dict create]
set diodes 0
set nets [get_nets scan_en]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_antenna* $ref]} {
      incr diodes
      continue
    }
    set cell [sta::find_liberty_cell $ref]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    } else {
      dict set unreached [get_full_name $pin] 1
    }
  }
}
if {![dict size $unreached]} {
  puts "FAIL scan_en $check $corner: scan_en reaches no endpoint"
  exit 1
}
set load_count [dict size $unreached]
puts "scan_en reaches $load_count endpoints and $diodes antenna diodes"

# Find the worst path from scan_en to each of them
set paths [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side \
  -group_path_count [expr {4 * $load_count}] -endpoint_path_count 1]
set worst ""
set worst_name ""
set failing 0
set timed [dict create]
foreach path $paths {
  if {[$path is_unconstrained]} {
    continue
  }
  set name [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  dict unset unreached $name
  if {[dict exists $timed $name]} {
    continue
  }
  dict set timed $name 1
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_name $name
  }
  if {$slack < 0} {
    incr failing
  }
}

# Show the worst path and any load left untimed
report_checks -from [get_ports scan_en] -path_delay $side -fields {slew cap fanout} -digits 3
set untimed [dict size $unreached]
foreach name [lrange [dict keys $unreached] 0 19] {
  puts "untimed: $name"
}
set failed 0
if {$untimed} {
  puts "FAIL scan_en $check $corner: $untimed of $load_count endpoints have no timed path from scan_en"
  set failed 1
}
if {$worst eq ""} {
  puts "FAIL scan_en $check $corner: no timed path from scan_en"
  exit 1
}
set verdict [expr {$failing ? "FAIL" : "PASS"}]
puts [format "%s scan_en %s %s: %d endpoints timed, worst slack %.3f ns at %s, %d negative" $verdict $check $corner \
  [dict size $timed] $worst $worst_name $failing]
if {$failing} {
  set failed 1
}
exit $failed
