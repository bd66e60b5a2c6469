# athwart_bf pin placement

source flow/stages/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_y2 [expr {[[$block getDieArea] yMax] / $dbu}]

# Partition edges, west to east
set partitions {}
foreach {name origin} $partition_origins {
  set box [[$block findInst $name] getBBox]
  lappend partitions [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set partition_top [lindex $partitions 0 2]

# Samples on the west edge within the band, beside the sample registers
set band_y1 [expr {$die_y2 - $band_height}]
set_io_pin_constraint -pin_names [get_ports smp_*] -region left:[expr {$band_y1 + 20}]-[expr {$die_y2 - 20}]

# AXI4-Stream on the east edge, between the partitions and the keep-out
set keepout_y1 [lindex $fuse_keepout 1]
set_io_pin_constraint -pin_names [get_ports axis_*] -region right:[expr {$partition_top + 10}]-[expr {$keepout_y1 - 10}]

# APB, TAP, scan and the core clock and reset on the south edge, by the
# channels between partitions, so that they rise through them. The APB
# write side and the scan ports stand in their channels. The core clock
# and reset, the APB read side and the TAP stand in the strip just east of
# the channel between u_part1 and u_part2: with their 43 pins in that
# channel's mouth, their buffers and the TAP's cells were legalized into
# the mouth among its supply vias and the wires that rise through it, and
# detailed routing kept 17 to 65 shorts there for 10 to 30 iterations
# (run records 09 and 10).
set channel_groups [list \
  [get_ports {pclk presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}] \
  [get_ports {clk rst_n apb_prdata* apb_pready apb_pslverr irq tck trst_n tap_*}] \
  [get_ports {scan_*}]]
set beside_channel 1
foreach group $channel_groups west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] index {0 1 2} {
  if {$index == $beside_channel} {
    set x1 [expr {[lindex $east 0] + 5}]
    set x2 [expr {$x1 + $strip_pin_span}]
  } else {
    set x1 [expr {[lindex $west 1] + 1}]
    set x2 [expr {[lindex $east 0] - 1}]
  }
  set_io_pin_constraint -pin_names $group -region bottom:$x1-$x2
}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

save_stage
