# Hand-off constraints of one mode

# Read the mode's SDC files as sign-off does, on the routed top with the
# three corners' parasitics, and write them out as one file with every
# variable, loop and reference resolved. The port budgets then count from
# one register's clock pin per clock, the one nearest the clock's mean
# arrival at every corner.
source flow/stages/handoff_common.tcl
set mode $::env(MODE)
set configuration [setting HANDOFF_CONFIG signoff/$level.toml]
set files [dict get [mode_constraints $configuration] $mode]

define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $top_source/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $output/${design}_$corner.spef
}

set clock_tree_built 1
foreach file $files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Write the resolved constraints under a header that names their sources
file mkdir $output/constraints
set target $output/constraints/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $target.body
set channel [open $target.body]
set body [read $channel]
close $channel
file delete $target.body

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
set channel [open $target w]
puts $channel "# $design constraints, mode $mode"
puts $channel "#"
puts $channel "# Written by flow/stages/handoff_constraints.tcl from $top_source/6_final.odb"
puts $channel "# and these files, in the order that $configuration gives:"
foreach file $files {
  puts $channel "#   $file"
}
puts $channel "# Port budgets count from the clock pins below, each the register nearest"
puts $channel "# its clock's mean arrival at the slow, typical and fast corners:"
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  puts $channel "#   $pin"
}
puts $channel "# Clocks are propagated. Time with recovery and removal checks enabled."
puts $channel $body
close $channel
puts "wrote $target"
