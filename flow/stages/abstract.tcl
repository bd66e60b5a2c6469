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
