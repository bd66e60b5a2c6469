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

# APB, TAP, scan and the core clock and reset on the south edge, each
# group in a channel between partitions, so that they rise through it
set channel_groups [list \
  [get_ports {pclk presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}] \
  [get_ports {clk rst_n apb_prdata* apb_pready apb_pslverr irq tck trst_n tap_*}] \
  [get_ports {scan_*}]]
foreach group $channel_groups west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x1 [expr {[lindex $west 1] + 1}]
  set x2 [expr {[lindex $east 0] - 1}]
  set_io_pin_constraint -pin_names $group -region bottom:$x1-$x2
}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

save_stage
