# Floorplan

source flow/stages/common.tcl

# Read the synthesized netlist
read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Remove the buffers that ABC inserted; repair rebuilds them after placement
set buffers_before [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
puts "removed [expr {$buffers_before - [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]]}] synthesis buffers"

# Outline
set core_x2 [expr {$core_margin_x + $core_width}]
set core_y2 [expr {$core_margin_y + $core_height}]
set die_x2 [expr {$core_x2 + $core_margin_x}]
set die_y2 [expr {$core_y2 + $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x2 $die_y2] \
  -core_area [list $core_margin_x $core_margin_y $core_x2 $core_y2]

# Put the tracks on the cells' grid: 0.48 um across, 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Report the cell area against the plan's utilization
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "standard cells %d, area %.0f um2; macros %.0f um2; core %.0f um2" \
  $cell_count $cell_area $macro_area $core_area]
puts [format "utilization %.1f%% of the core less macros" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage
