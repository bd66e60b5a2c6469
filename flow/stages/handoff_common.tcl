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
