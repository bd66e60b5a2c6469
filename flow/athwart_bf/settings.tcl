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
# Four partitions of 1,114.56 x 1,784.16 um stand in a row with 29.76 um
# channels (62 sites, within the 30 um limit) and 20.16 um margins, which
# makes the die 4,587.84 um wide. A
# strip of 30.24 um (eight rows) below them holds the TAP, whose TDO
# registers change on the falling edge of tck and must stand by their pins
# on the south edge. The partitions' top is then at 1,833.30 um. The fuse
# keep-out fills the north-east corner, a fifth of the die's width by a
# quarter of its height, and its lower edge must stand 60 um above the
# partitions, so the die is at least 1,893.30 / 0.75 = 2,524.4 um high:
# 658 rows and the margins give 2,525.04 um. The band of about 610 um
# along the north edge holds the top's logic and SRAMs, and the margin
# holds the supply ring.
set die_width 4587.84
set die_height 2525.04
set core_margin_x 20.16
set core_margin_y 18.9
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set partition_origins {
  u_part0 {20.16 49.14}
  u_part1 {1164.48 49.14}
  u_part2 {2308.80 49.14}
  u_part3 {3453.12 49.14}
}
set channel_limit 30.0
set south_strip 30.24

# Span of the south pins that stand in the strip beside a channel, and
# the height of each channel's mouth, above the strip, kept free of cells
# (see the pin and macro stages)
set strip_pin_span 130.0
set channel_mouth 60.48

# Units moved into the south strip after global placement, beside their
# pins in the channel between u_part1 and u_part2
set strip_units {
  u_tap/* {1500.0 18.9 3100.0 49.14}
}

# Clock-domain units moved after global placement into the band above
# the APB pins' channel, beside the clk-domain logic that they serve.
# Pulled south to their pins, the core reset synchronizer drove 859
# recovery endpoints over a 1.36 pF net detoured round the channels
# (recovery -2.06 ns, run record 07), and the APB request synchronizer's
# first stage stood in the strip, 2 mm from its second, on a clock branch
# of its own. The box is small, since global placement cannot hold 9
# cells to a region (GPL-0304).
set band_units {
  u_core_reset/* {2264.0 1845.0 2324.0 1875.0}
  u_apb/u_request_sync/* {2264.0 1880.0 2324.0 1900.0}
}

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

# Placement. Cells that global placement leaves on a partition go north,
# into the strip below the band, and cells left in a channel go south,
# into the strip below the partitions beside the pins: a channel's rows
# are 14.88 um wide, narrower than a scan flip-flop, and hold only buffers.
set place_density 0.55
set escape_sides {bf_part north channel south}
# Legalization may move a cell 220 um up or down: the tree builder put
# a delay buffer of u_linebuf's clock beyond the core's north edge above
# the line-buffer SRAMs, which stand against that edge, and the nearest
# rows lay 210 um south of it, below their halo (build C3, run record 20)
set legalize_displacement {500 220}

# Repair. The top's incremental global route after repair stops on its
# congestion by the south pins (GRT-0232), and a second CUGR route in one
# session overflows (GRT-0076), so the top repairs before routing alone.
set route_repair 0

# Buffer long nets every 600 um and keep a fifth of each slew and
# capacitance limit in hand. The router detours band-to-strip nets round
# other channels, and at global route of this pass's first placement the
# core reset's root drove 1.18 pF that placement's estimate had kept under
# the limit, and u_apb's response data 0.98 pF.
set design_repair_args {-max_wire_length 600 -slew_margin 20 -cap_margin 20}

# Repair timing without margins. On this pass's first placement, margins of
# 0.6 ns for setup and 0.35 ns for hold at the tree took global route's WNS
# from -0.82 to -1.40 ns, through hold buffers on the combine logic's
# setup paths, and 0.6 ns for setup alone gave -0.91 ns.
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

# Clock tree: Liberty's fanout limit of 8 binds clock nets too. Trunk
# buffers stand up to 500 um apart: at 100 um the tree across the band
# was 20 levels deep, and hold repair took 1,802 buffers against 1,320.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 500

# Buffer tree wires over 600 um. The gated branches of the pixel stages
# ended in leaf nets 840 um long with four or five registers on them, and
# 13 clock pins reached 150 to 173 ps of slew at the typical corner
# against 150 (release 1.0, run record 10).
set clock_wire_limit 600

# Clocks whose trees are delayed to clk's arrival at the clk-domain
# registers that they feed, with their ports' names (see the clock tree
# stage's balancing script). buf_1, buf_4, buf_16 and delay cells slow by
# about 2.3 times from the fast corner to the slow, against clk's tree's
# 1.9, so the chain is sized at the fast corner, where hold has least
# room. It is of delay cells and then root buffers for the rest: chains of
# 60 and 70 root buffers filled the strip by the APB and TAP pins in the
# release run, and detailed routing still had 403 shorts there after 20
# iterations.
set balanced_clocks {pclk tck}
array set balance_port_pattern {pclk apb_* tck tap_*}
set balance_cells [list sg13g2_dlygate4sd3_1 $clock_root_buffer]
set balance_buffer $clock_root_buffer

# Sites of the chains in the strip's free stretch west of the TAP and the
# APB's pclk side (x, y in um). Placed at their first loads, the 13 cells
# of tck's chain stood in the strip at x 2,310 to 2,360 um beside the
# channel of the APB and TAP pins, where the strip held cells over 67% to
# 80% of its area from x 1,900 to 2,400 um against under 35% east of 2,400
# and 10% west of 1,900: output buffers and clock tree leaves were pushed
# up into the channel's mouth, and detailed routing still had 17 shorts
# there against the channel's supply vias after 30 iterations (run record
# 09).
array set balance_sites {pclk {1500.0 22.68} tck {1750.0 22.68}}

# Partitions whose clock pins are delayed until their registers' mean
# arrival, counted through the partition's mean register latency from its
# timing view, meets the top registers' mean (see the same script)
set balanced_partitions {u_part0 u_part1 u_part2 u_part3}

# Plain fillers only: decap cells break Metal1 spacing
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# One round of antenna repair after detailed routing. The second round of
# the first pass stalled at 58 markers for 28 minutes on the 24 diodes
# that it added for 17 nets (run record 06); one round leaves those nets.
set droute_antenna_rounds 1
