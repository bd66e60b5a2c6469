# Stage set-up

set level $::env(LEVEL)
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)

# Read both repair corners
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Open the previous stage's database with the flow constraints
proc open_stage {} {
  read_libraries
  read_db $::env(STAGE_INPUT)

  # Once the tree is built, the port budgets count from the registers'
  # mean clock arrival, which the constraints read with clocks propagated
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}

# Connect the supplies of added cells and write the stage's database
proc save_stage {} {
  global_connect
  file mkdir [file dirname $::env(STAGE_OUTPUT)]
  write_db $::env(STAGE_OUTPUT)
  puts "wrote $::env(STAGE_OUTPUT)"
}

# Report slack and design size
proc report_stage {title} {
  puts "== $title"
  report_design_area
  report_wns -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}

# Instance paths of the synchronizers, read from the synthesized netlist,
# whose module names carry each instance's path, dots for every level
proc synchronizer_paths {} {
  set channel [open build/$::level/synth.v]
  set text [read $channel]
  close $channel
  set paths {}
  foreach module $::synchronizer_modules {
    foreach {match path} [regexp -all -inline -line "^\\s*\\\\$module\\\$$::design\\.(\\S+)\\s" $text] {
      lappend paths $path
    }
  }
  return [lsort -unique $paths]
}

# The dotted path of an instance's parent, as synchronizer_paths gives it
proc parent_path {inst} {
  return [string map {/ . \\ {}} [file dirname [$inst getName]]]
}
