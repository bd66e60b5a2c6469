# Hand-off set-up

set level athwart_bf
source flow/$level/settings.tcl

# Sources, output and threads, which the environment may set
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set top_source [setting HANDOFF_TOP_SOURCE build/athwart_bf]
set partition_source [setting HANDOFF_PARTITION_SOURCE build/bf_part]
set output [setting HANDOFF_OUTPUT build/handoff/athwart_bf]
set corners {slow typ fast}
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting NUM_THREADS 2]
}

# Cell, SRAM and partition libraries of one corner. The partition enters
# by the abstract Liberty written from its routed database.
proc corner_libraries {corner} {
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set libraries [list $::platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach sram $::srams {
    lappend libraries $::sram_dir/lib/${sram}_$macros.lib
  }
  lappend libraries $::partition_source/abstract/${::partition}_$corner.lib
  foreach library $libraries {
    if {![file exists $library]} {
      error "$library is missing"
    }
  }
  return $libraries
}

# Modes and their SDC files, in order, from the sign-off configuration
proc mode_constraints {configuration} {
  set channel [open $configuration]
  set text [read $channel]
  close $channel
  set modes {}
  foreach section [split [regsub -all {\n\s*\[} $text "\n\x01\["] \x01] {
    if {![string match {\[\[mode\]\]*} $section]} {
      continue
    }
    if {![regexp {name\s*=\s*"([^"]+)"} $section -> name] || ![regexp {sdc\s*=\s*\[([^\]]*)\]} $section -> list]} {
      error "a mode in $configuration has no name or no sdc list"
    }
    dict set modes $name [regexp -all -inline {[^",\s]+} $list]
  }
  if {![dict size $modes]} {
    error "$configuration lists no mode"
  }
  return $modes
}

# Each clock port's clock tree paths as a timing view states them: the
# earliest and latest arrival of its clock at a register's or macro's
# clock pin after the port's edge, in ns and without derates, by the pin's
# transition, and positive or negative unate as that transition follows
# the port's edge or its opposite, behind an inverter. Keys are {port
# min_clock_tree_path|max_clock_tree_path positive_unate|negative_unate
# rise|fall}. The session must have timed the design with propagated
# clocks and no derates.
proc clock_tree_paths {} {
  sta::worst_slack_cmd max
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [$clock sources]
    if {[llength $sources] != 1} {
      continue
    }
    set port [get_full_name [lindex $sources 0]]
    if {![llength [get_ports -quiet $port]]} {
      continue
    }
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
    set found 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "(?:^| )[string map {\\ \\\\} $name] (\[\\^v\]) \\(clock prop\\)" [$path tag] -> edge]} {
              continue
            }
            set edge [expr {$edge eq "^" ? "rise" : "fall"}]
            set delay [expr {[sta::time_sta_ui [$path arrival]] - ($edge eq "rise" ? $rise_time : $fall_time)}]
            set sense [expr {$edge eq $transition ? "positive_unate" : "negative_unate"}]
            set key [list $port ${side}_clock_tree_path $sense $transition]
            if {![dict exists $result $key] || ($side eq "min" ? $delay < [dict get $result $key] : $delay > [dict get $result $key])} {
              dict set result $key $delay
            }
            incr found
          }
          $paths finish
        }
      }
    }
    if {!$found} {
      error "clock $name reaches no register clock pin with a propagated arrival"
    }
  }
  return $result
}
