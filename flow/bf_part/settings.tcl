# bf_part physical settings

set design bf_part
set sdc_file constraints/bf_part/flow.sdc

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $sram_dir/lef/$sram.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib]
set view_sdc_file constraints/bf_part/views.sdc

# Floorplan
#
# The outline follows the first synthesized netlist at LANES = 1 after
# scan replacement: 597,561 um2 of standard cells (40,461 cells without
# the 3,182 synthesis buffers, 4,186 scan flip-flops). Repair, the clock
# tree and hold buffers add about 20% (placement alone added 11% on the
# first layout), and the plan holds the final layout at 53% of the core
# less the four SRAMs (600,410 um2), so the core is
# 1.2 x 597,561 / 0.53 + 600,410 = 1,953,400 um2. At 1:1.6 with the long
# side north to south that is 1,105 x 1,768 um: 2,302 sites by 468 rows.
set core_width 1104.96
set core_height 1769.04
set core_margin_x 4.8
set core_margin_y 7.56
set utilization_target 0.53
set aspect_target 1.6

# SRAM stack from south to north, by instance pattern and orientation
set sram_rows {
  {u_raw0/* MX}
  {u_raw1/* R0}
  {u_comp0/* MX}
  {u_comp1/* R0}
}
set raw_channel_height 294.84
set back_gap 22.68
set compressed_channel_height 681.84
set west_column_width 150.0
set macro_halo 7.56

# Units held to the band of the stack that they serve: the raw pair or
# the compressed pair. The focus engine shares the compressed channel with
# the two delay generators that read it: from a north strip beyond comp1
# its queue reads crossed that SRAM and missed setup by 0.43 ns (run
# record 07), so comp1 stands against the north edge. Configuration and
# port registers, the partial sums and repair buffers are free.
set channel_groups {
  raw {u_raw0/* u_raw1/* u_compress/* g_frontend*}
  compressed {u_comp0/* u_comp1/* g_channel* u_focus/*}
}

# Pins in one field at the west end of the north edge
set pin_field_start 5.0
set pin_field_length 140.0
set pin_layers {Metal2 Metal4}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Placement
set place_density 0.62
set escape_sides {}
set legalize_displacement {500 100}

# Repair setup with 0.3 ns in hand: the first fenced layout lost 0.65 ns
# between placement and global route, where repair is slow
set setup_margin 0.3
set hold_margin 0.05
# Placement and the tree may repair with buf_1: without it, build A2's
# tree stage could not legalize 7 port registers beside the pin field
# (DPL-0036, run record 12). The ECO repairs without buf_1, and the
# last-fix stage sizes its own buffers up.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

# Scan
set scan_flop_family sg13g2_sdfrbpq_*
set clock_gate_cell sg13g2_slgcp_1
set scan_chains 4
set synchronizer_modules {bf_sync bf_reset_sync}
set chain_band_height 37.8

# Clock tree: Liberty's fanout limit of 8 binds clock nets too
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_wire_limit 300

# Plain fillers only: decap cells break Metal1 spacing
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
