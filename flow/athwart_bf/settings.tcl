# athwart_bf physical settings

set design athwart_bf
set sdc_file constraints/athwart_bf/flow.sdc

# Libraries, the partition's abstract included
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set partition bf_part
set partition_views build/bf_part/abstract
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [concat [lmap sram $srams {string cat $sram_dir/lef/$sram.lef}] [list $partition_views/$partition.lef]]
set slow_libs [concat [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [lmap sram $srams {string cat $sram_dir/lib/${sram}_slow_1p08V_125C.lib}] \
  [list $partition_views/${partition}_slow.lib]]
set fast_libs [concat [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [lmap sram $srams {string cat $sram_dir/lib/${sram}_fast_1p32V_m55C.lib}] \
  [list $partition_views/${partition}_fast.lib]]

# Floorplan
#
# Four partitions of 1,114.56 x 1,784.16 um stand in a row on the south
# edge with 30.24 um channels and 20.16 um margins, which makes the die
# 4,589.28 um wide. The fuse keep-out fills the north-east corner, a fifth
# of the die's width by a quarter of its height, and its lower edge must
# stand 60 um above the partitions' top at 1,803.06 um, so the die is at
# least 2,484 um high: 658 rows give 2,487.24 um. The band of about 610 um
# along the north edge holds the top's logic and SRAMs. The partitions sit
# on the core's south-west corner, and the margin holds the supply ring.
set die_width 4589.28
set die_height 2487.24
set core_margin_x 20.16
set core_margin_y 18.9
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set partition_origins {
  u_part0 {20.16 18.9}
  u_part1 {1164.96 18.9}
  u_part2 {2309.76 18.9}
  u_part3 {3454.56 18.9}
}
set channel_limit 30.0

# SRAMs against the north edge, west to east: the replica table near the
# middle beside the sequencer, and the line buffers west of the keep-out
# beside the AXI registers. Each entry gives the west edge in um.
set sram_places {
  {u_replica/* R0 1902.24}
  {u_linebuf/u_ring_odd/* R0 2815.2}
  {u_linebuf/u_ring_even/* R0 3247.2}
}
set band_height 610.0
set fuse_keepout [list [expr {$die_width * 0.8}] [expr {$die_height * 0.75}] $die_width $die_height]
set fuse_clearance 60.0
set macro_halo 7.56

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Placement. Cells that global placement leaves on a partition or in a
# channel go north, into the strip below the band: a channel's rows are
# 14.88 um wide, narrower than a scan flip-flop, and hold only buffers.
set place_density 0.55
set escape_sides {bf_part north channel north}
set legalize_displacement {500 100}

# Repair
set setup_margin 0.0
set hold_margin 0.05
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

# Scan
set scan_flop_family sg13g2_sdfrbpq_*
set clock_gate_cell sg13g2_slgcp_1
set lockup_cell sg13g2_dllrq_1
set scan_chains 16
set synchronizer_modules {bf_sync bf_reset_sync}
set chain_band_height 37.8
