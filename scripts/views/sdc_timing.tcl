# Slack summary of the routed top under one mode's constraints

# Run from the project's root in openroad, as scripts/views/check_sdc.tcl
# does: SDC_FILES lists the files to read in order, SDC_SUMMARY names the
# summary to write. The three corners are loaded as the hand-off
# constraints were written, so that the port budgets count from the same
# registers.
source flow/stages/handoff_common.tcl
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

# Read the constraints as sign-off does, with clocks propagated and
# recovery, removal and clock-gating checks on
set clock_tree_built 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst slack and total negative slack of setup and hold, and
# the worst slack at every endpoint within a window above zero: 0.3 ns
# for setup and 0.1 ns for hold. Failing endpoints alone left a change of
# clk's setup uncertainty unseen on release 1.0, whose one failing setup
# path is a maximum delay from a port (run record 10).
set channel [open $::env(SDC_SUMMARY) w]
foreach {side window} {max 0.3 min 0.1} {
  puts $channel [format "worst %s %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $channel [format "tns %s %.4f" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  puts $channel [format "window %s %.4f" $side $window]
  foreach end [sta::find_timing_paths -path_delay $side -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
    puts $channel [format "path %s %s %.4f" $side [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
}
close $channel
puts "wrote $::env(SDC_SUMMARY)"
