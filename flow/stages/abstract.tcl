# Partition views

# Write one corner's timing view per session, since with several corners
# loaded every view gets the slow clock-to-output. The slow session also
# writes the abstract LEF.
source flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
set libraries [dict get [list slow $slow_libs fast $fast_libs typ $typ_libs] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $view_sdc_file

# Write the views with scan off. A view has no modes, and with scan_mode
# free rst_n took the path through the reset synchronizer's scan bypass to
# every register, a setup of 4.655 ns at the slow corner, which release
# 1.0's top missed by -0.187 ns in func, mbist and tap, where scan_mode is
# 0 and that path does not exist (run record 10). The top holds rst_n at 1
# in capture; its shift mode then sees rst_n reach only the synchronizer,
# and the bypass path in shift is timed by the flat timing of both levels.
set_case_analysis 0 [get_ports scan_mode]
source $platform_dir/setRC.tcl

# Time the routed partition with its extracted parasitics and its clock
# tree; an earlier stage's database gives estimates
set spef [file rootname $::env(STAGE_INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[llength [get_cells -hierarchical clkbuf*]] > 0} {
  set_propagated_clock [all_clocks]
}
report_clock_latency
file mkdir $::env(STAGE_OUTPUT)

# The registers' mean clk latency from the clock pin, which the top's tree
# stage balances the partitions' clock pins by. The view's constraints
# leave out the driver that the top's tree replaces. A database without a
# tree gives 0, which the top's tree stage refuses.
sta::worst_slack_cmd max
set latencies {}
set tree_pins [expr {[llength [get_cells -hierarchical clkbuf*]] > 0 ? [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] : {}}]
foreach pin $tree_pins {
  if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]]} {
        lappend values [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $values] >= 2} {
    lappend latencies [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e9}]
  }
}
if {![llength $tree_pins]} {
  set latency 0.0
} elseif {[llength $latencies] < [llength $tree_pins] / 2} {
  error "only [llength $latencies] of [llength $tree_pins] registers have a propagated clk arrival"
} else {
  set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
set channel [open $::env(STAGE_OUTPUT)/${design}_${corner}_latency.txt w]
puts $channel [format %.4f $latency]
close $channel
puts [format "mean register latency %.4f ns over %d registers at %s" $latency [llength $latencies] $corner]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_OUTPUT)/${design}_$corner.lib
puts "wrote $::env(STAGE_OUTPUT)/${design}_$corner.lib"
if {$corner eq "slow"} {
  set lef $::env(STAGE_OUTPUT)/$design.lef
  set plain_lef $::env(STAGE_OUTPUT)/${design}_plain.lef
  file delete $lef
  write_abstract_lef -bloat_occupied_layers $plain_lef

  # Add each pin's antenna areas, which write_abstract_lef leaves out. The
  # top's antenna check and repair see the partition's pins only through
  # them, and a failed run leaves no LEF behind for make to take as current.
  exec openroad -python -exit -no_init flow/stages/abstract_antenna.py \
    $::env(STAGE_INPUT) $plain_lef $lef >@ stdout 2>@ stderr
  file delete $plain_lef
  puts "wrote $lef"
}
